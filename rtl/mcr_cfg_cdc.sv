// Core side of the register-port handshake, which takes each held request, runs it and holds its answer.
module mcr_cfg_cdc (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        init_done,

  // from the register-port clock domain
  input  logic        req_level,
  input  logic        hold_write,
  input  logic [15:0] hold_addr,
  input  logic [31:0] hold_wdata,

  // to the register-port clock domain
  output logic        busy_level,
  output logic        ack_level,
  output logic [31:0] rdata_hold,

  // to the ring master
  output logic        access_start,
  output logic        access_write,
  output logic [15:0] access_addr,
  output logic [31:0] access_wdata,
  input  logic        access_done,
  input  logic [31:0] access_rdata
);

  logic req_seen;

  mcr_sync2 #(
    .WIDTH (1)
  ) u_req_sync (
    .clk (core_clk),
    .d   (req_level),
    .q   (req_seen)
  );

  // HANDSHAKE
  // A request is taken once, and not while the slices initialize their group tables. Taken and
  // done clear together once the request level is seen low after done. Busy also follows the seen
  // request level, so after a core reset the register-port side still waits until this side has
  // seen its request fall.
  logic taken;
  logic take;
  logic finish;

  assign take = req_seen && !taken && init_done;
  assign finish = ack_level && !req_seen;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      taken <= 1'b0;
      ack_level <= 1'b0;
      busy_level <= 1'b0;
      access_start <= 1'b0;
    end else begin
      access_start <= take;
      busy_level <= req_seen || (taken && !ack_level);
      if (take) begin
        taken <= 1'b1;
      end else if (finish) begin
        taken <= 1'b0;
      end
      if (access_done) begin
        ack_level <= 1'b1;
      end else if (finish) begin
        ack_level <= 1'b0;
      end
    end
  end

  // HELD ACCESS AND ANSWER
  // Address and data are copied from the other domain's held flops only when the request is
  // taken, and the read data is loaded only when the access is done. Neither is reset, so a core
  // reset cannot change them while the other side reads them.
  always_ff @(posedge core_clk) begin
    if (take) begin
      access_write <= hold_write;
      access_addr <= hold_addr;
      access_wdata <= hold_wdata;
    end
    if (access_done) begin
      rdata_hold <= access_rdata;
    end
  end

endmodule
