// Register-port side of the request handshake, which holds each request and returns its acknowledge and read data on cfg_clk.
module mcr_cfg_port (
  input  logic        cfg_clk,
  input  logic        rst_n,

  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [15:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

  // to the core clock domain
  output logic        req_level,
  output logic        hold_write,
  output logic [15:0] hold_addr,
  output logic [31:0] hold_wdata,

  // from the core clock domain
  input  logic        busy_level,
  input  logic        ack_level,
  input  logic [31:0] core_rdata
);

  logic busy_seen;
  logic ack_seen;

  mcr_sync2 #(
    .WIDTH (2)
  ) u_level_sync (
    .clk (cfg_clk),
    .d   ({busy_level, ack_level}),
    .q   ({busy_seen, ack_seen})
  );

  // HANDSHAKE
  // A new request goes out only while busy and ack both read low, also after either reset. Busy
  // stays high until the core has seen the previous request fall, so the core can no longer take
  // it when the held flops change, and any acknowledge that follows belongs to the new request.
  logic forward;
  logic answer;

  assign forward = cfg_req && !req_level && !cfg_ack && !busy_seen && !ack_seen;
  assign answer = req_level && ack_seen;

  always_ff @(posedge cfg_clk) begin
    if (!rst_n) begin
      req_level <= 1'b0;
      cfg_ack <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      if (forward) begin
        req_level <= 1'b1;
      end else if (answer) begin
        req_level <= 1'b0;
      end
      if (answer) begin
        cfg_ack <= 1'b1;
        cfg_rdata <= core_rdata;
      end else if (!cfg_req) begin
        cfg_ack <= 1'b0;
      end
    end
  end

  // HELD REQUEST
  // Loaded only in the cycle a request is forwarded, and never reset, so a reset of this domain
  // cannot change an access that the core is copying.
  always_ff @(posedge cfg_clk) begin
    if (forward) begin
      hold_write <= cfg_write;
      hold_addr <= cfg_addr;
      hold_wdata <= cfg_wdata;
    end
  end

endmodule
