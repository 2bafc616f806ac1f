// Hsiao SEC-DED check-bit encoder for a 57-bit copy entry.
module mcr_secded_enc57 (
  input  logic [56:0] data,
  output logic [6:0]  check
);

  // H matrix rows: every odd-weight column of weight 3, 5 and 7
  localparam logic [56:0] CHECK0_MASK = 57'h103fff800007fff;
  localparam logic [56:0] CHECK1_MASK = 57'h17c1ff801ff801f;
  localparam logic [56:0] CHECK2_MASK = 57'h1bde1f87e0781e1;
  localparam logic [56:0] CHECK3_MASK = 57'h1deee3b8e388e22;
  localparam logic [56:0] CHECK4_MASK = 57'h1ef76cdb2c93244;
  localparam logic [56:0] CHECK5_MASK = 57'h1f7bb56d5525488;
  localparam logic [56:0] CHECK6_MASK = 57'h1fbdda769a46910;

  assign check[0] = ^(data & CHECK0_MASK);
  assign check[1] = ^(data & CHECK1_MASK);
  assign check[2] = ^(data & CHECK2_MASK);
  assign check[3] = ^(data & CHECK3_MASK);
  assign check[4] = ^(data & CHECK4_MASK);
  assign check[5] = ^(data & CHECK5_MASK);
  assign check[6] = ^(data & CHECK6_MASK);

endmodule
