// Hsiao SEC-DED decoder for a 27-bit group entry.
module mcr_secded_dec27 (
  input  logic [26:0] data_in,
  input  logic [6:0]  check_in,
  output logic [26:0] data_out,
  output logic        corrected,
  output logic        uncorrectable
);

  // Same H matrix as the encoder, read by column here
  localparam logic [26:0] CHECK0_MASK = 27'h4a53295;
  localparam logic [26:0] CHECK1_MASK = 27'h3294ca5;
  localparam logic [26:0] CHECK2_MASK = 27'h4ca5329;
  localparam logic [26:0] CHECK3_MASK = 27'h15294aa;
  localparam logic [26:0] CHECK4_MASK = 27'h62ca54a;
  localparam logic [26:0] CHECK5_MASK = 27'h1932952;
  localparam logic [26:0] CHECK6_MASK = 27'h254ca54;

  logic [6:0]  expected;
  logic [6:0]  syndrome;
  logic [26:0] flip;
  logic        syndrome_nonzero;
  logic        check_bit_error;
  logic        data_bit_error;

  mcr_secded_enc27 u_encode (
    .data  (data_in),
    .check (expected)
  );

  assign syndrome = expected ^ check_in;
  assign syndrome_nonzero = |syndrome;

  // SYNDROME TO BIT
  always_comb begin
    for (int j = 0; j < 27; j++) begin
      flip[j] = syndrome == {CHECK6_MASK[j], CHECK5_MASK[j], CHECK4_MASK[j], CHECK3_MASK[j], CHECK2_MASK[j],
                             CHECK1_MASK[j], CHECK0_MASK[j]};
    end
  end

  assign data_bit_error = |flip;
  assign check_bit_error = syndrome_nonzero & ((syndrome & (syndrome - 7'd1)) == 7'd0);
  assign data_out = data_in ^ flip;

  // Even syndromes and the odd ones that name no column are multi-bit errors
  assign corrected = data_bit_error | check_bit_error;
  assign uncorrectable = syndrome_nonzero & ~data_bit_error & ~check_bit_error;

endmodule
