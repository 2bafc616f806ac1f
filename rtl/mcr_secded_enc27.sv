// Hsiao SEC-DED check-bit encoder for a 27-bit group entry.
module mcr_secded_enc27 (
  input  logic [26:0] data,
  output logic [6:0]  check
);

  // H matrix rows, one weight-3 column per data bit
  localparam logic [26:0] CHECK0_MASK = 27'h4a53295;
  localparam logic [26:0] CHECK1_MASK = 27'h3294ca5;
  localparam logic [26:0] CHECK2_MASK = 27'h4ca5329;
  localparam logic [26:0] CHECK3_MASK = 27'h15294aa;
  localparam logic [26:0] CHECK4_MASK = 27'h62ca54a;
  localparam logic [26:0] CHECK5_MASK = 27'h1932952;
  localparam logic [26:0] CHECK6_MASK = 27'h254ca54;

  assign check[0] = ^(data & CHECK0_MASK);
  assign check[1] = ^(data & CHECK1_MASK);
  assign check[2] = ^(data & CHECK2_MASK);
  assign check[3] = ^(data & CHECK3_MASK);
  assign check[4] = ^(data & CHECK4_MASK);
  assign check[5] = ^(data & CHECK5_MASK);
  assign check[6] = ^(data & CHECK6_MASK);

endmodule
