// Hsiao SEC-DED decoder for a 57-bit copy entry.
module mcr_secded_dec57 (
  input  logic [56:0] data_in,
  input  logic [6:0]  check_in,
  output logic [56:0] data_out,
  output logic        corrected,
  output logic        uncorrectable
);

  // Same H matrix as the encoder, read by column here
  localparam logic [56:0] CHECK0_MASK = 57'h103fff800007fff;
  localparam logic [56:0] CHECK1_MASK = 57'h17c1ff801ff801f;
  localparam logic [56:0] CHECK2_MASK = 57'h1bde1f87e0781e1;
  localparam logic [56:0] CHECK3_MASK = 57'h1deee3b8e388e22;
  localparam logic [56:0] CHECK4_MASK = 57'h1ef76cdb2c93244;
  localparam logic [56:0] CHECK5_MASK = 57'h1f7bb56d5525488;
  localparam logic [56:0] CHECK6_MASK = 57'h1fbdda769a46910;

  logic [6:0]  expected;
  logic [6:0]  syndrome;
  logic [56:0] flip;
  logic        syndrome_nonzero;
  logic        syndrome_odd;

  mcr_secded_enc57 u_encode (
    .data  (data_in),
    .check (expected)
  );

  assign syndrome = expected ^ check_in;
  assign syndrome_nonzero = |syndrome;
  assign syndrome_odd = ^syndrome;

  // SYNDROME TO BIT
  always_comb begin
    for (int j = 0; j < 57; j++) begin
      flip[j] = syndrome == {CHECK6_MASK[j], CHECK5_MASK[j], CHECK4_MASK[j], CHECK3_MASK[j], CHECK2_MASK[j],
                             CHECK1_MASK[j], CHECK0_MASK[j]};
    end
  end

  assign data_out = data_in ^ flip;

  // The 57 data columns and 7 check columns use up every odd syndrome, so parity alone
  // tells a single error from a double one.
  assign corrected = syndrome_odd;
  assign uncorrectable = syndrome_nonzero & ~syndrome_odd;

endmodule
