// Core reset distribution along the band, so that the top and all eight slices enter and leave reset at one edge.
module mcr_reset_pipe (
  input  logic       core_clk,
  input  logic       rst_n,             // from the core reset synchronizer, middle of the band
  output logic [7:0] slice_rst_n,
  output logic       west_rst_n,        // register-port logic at the west end
  output logic       middle_rst_n       // descriptor path, counts and registers
);

  // One register for each half of the band, near its middle, reaches both the half's slices and its
  // end within a cycle. The middle copy keeps the top's own logic in step with them.
  logic [1:0] half_rst_n;                // west, east

  always_ff @(posedge core_clk) begin
    half_rst_n <= {2{rst_n}};
    middle_rst_n <= rst_n;
  end

  assign slice_rst_n = {{4{half_rst_n[1]}}, {4{half_rst_n[0]}}};
  assign west_rst_n = half_rst_n[0];

endmodule
