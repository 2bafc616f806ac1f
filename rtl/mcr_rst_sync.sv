// Reset synchronizer that brings both assertion and release of a reset onto the clock edge.
module mcr_rst_sync (
  input  logic clk,
  input  logic rst_async_n,
  output logic rst_n
);

  logic [1:0] release_stage;
  logic       assert_stage;

  // RELEASE: cleared at once, set on the second edge after release
  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      release_stage <= 2'b00;
    end else begin
      release_stage <= {release_stage[0], 1'b1};
    end
  end

  // The asynchronous clear above may land anywhere in the cycle, so two plain flops retime it.
  // The whole domain then enters reset at one edge, as it leaves it.
  always_ff @(posedge clk) begin
    assert_stage <= release_stage[1];
    rst_n <= assert_stage;
  end

endmodule
