`timescale 1ns / 1ps

module mcr_cfg_master (
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  output logic        cfg_req,
  output logic        cfg_write,
  output logic [15:0] cfg_addr,
  output logic [31:0] cfg_wdata,
  input  logic        cfg_ack,
  input  logic [31:0] cfg_rdata
);

  localparam int TIMEOUT_CYCLES = 600;

  int longest_access;           // cfg_clk cycles from request to acknowledge
  int accesses;
  realtime finished_at;         // cfg_clk edge at which the last access saw its acknowledge fall

  initial begin
    cfg_req = 0;
    cfg_write = 0;
    cfg_addr = '0;
    cfg_wdata = '0;
    longest_access = 0;
    accesses = 0;
    finished_at = -1.0;
  end

  // Status: 0 acknowledged, 1 cut by a register-port reset, 2 timed out.
  // With now set, the request rises in the current time step, which the caller aligns to a clock edge.
  task automatic access(input bit write, input bit [15:0] address, input bit [31:0] data,
                        output bit [31:0] read_data, output int status, input bit now = 0);
    int waited = 0;
    status = 0;
    read_data = '0;

    // previous acknowledge low, port out of reset; an access that follows another starts at the edge
    // where the previous acknowledge was seen low
    if (!now && !($realtime == finished_at && cfg_rst_n && cfg_ack === 1'b0)) begin
      do begin
        @(posedge cfg_clk);
        waited++;
        if (waited > TIMEOUT_CYCLES) begin
          status = 2;
          return;
        end
      end while (!cfg_rst_n || cfg_ack !== 1'b0);
    end

    // inputs change 1 ns after the edge, away from the sampling edge
    #1;
    cfg_req = 1;
    cfg_write = write;
    cfg_addr = address;
    cfg_wdata = data;

    // acknowledge
    waited = 0;
    forever begin
      @(posedge cfg_clk);
      if (!cfg_rst_n) begin
        cfg_req = 0;
        status = 1;
        return;
      end
      if (cfg_ack === 1'b1)
        break;
      waited++;
      if (waited > TIMEOUT_CYCLES) begin
        cfg_req = 0;
        status = 2;
        return;
      end
    end
    read_data = cfg_rdata;
    accesses++;
    if (waited > longest_access)
      longest_access = waited;
    #1;
    cfg_req = 0;

    // acknowledge falls
    waited = 0;
    do begin
      @(posedge cfg_clk);
      waited++;
      if (waited > TIMEOUT_CYCLES) begin
        status = 2;
        return;
      end
    end while (cfg_rst_n && cfg_ack !== 1'b0);
    finished_at = $realtime;
  endtask

  // Release of the register port's reset, held by its own master
  always @(negedge cfg_rst_n)
    cfg_req = 0;

endmodule
