// Register access engine at the west end, which reaches the top registers directly and the slices over the configuration ring.
module mcr_ring_master (
  input  logic        core_clk,
  input  logic        rst_n,

  // access taken from the register port, fields held until done
  input  logic        access_start,
  input  logic        access_write,
  input  logic [15:0] access_addr,
  input  logic [31:0] access_wdata,
  output logic        access_done,
  output logic [31:0] access_rdata,

  // top registers, at the middle of the band
  output logic        top_req_valid,
  output logic        top_req_write,
  output logic [14:0] top_req_addr,
  output logic [1:0]  top_req_wdata,
  input  logic        top_resp_valid,
  input  logic [31:0] top_resp_rdata,

  // ring out to slice 0
  output logic        ring_out_valid,
  output logic        ring_out_write,
  output logic [15:0] ring_out_addr,
  output logic [31:0] ring_out_data,

  // ring back from slice 7, through the band
  input  logic        ring_in_valid,
  input  logic        ring_in_resp,
  input  logic        ring_in_write,
  input  logic [15:0] ring_in_addr,
  input  logic [31:0] ring_in_data,

  output logic        slot_request
);

  // The request reaches the ring register of slice 7 eight cycles after it leaves here. The first
  // slot is asked for then, and it reaches the slices' broadcast registers five cycles later, when
  // the ring stop holds the access. A slot that the access still misses is followed by another
  // every 16 cycles.
  localparam logic [3:0] FIRST_SLOT_WAIT = 4'd7;
  localparam logic [3:0] SLOT_PERIOD_WAIT = 4'd15;

  // RESPONSE REGISTERS
  logic        top_seen;
  logic [31:0] top_data;
  logic        ring_seen;
  logic [31:0] ring_data;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      top_seen <= 1'b0;
      ring_seen <= 1'b0;
    end else begin
      top_seen <= top_resp_valid;
      ring_seen <= ring_in_valid && ring_in_resp;
    end
  end

  always_ff @(posedge core_clk) begin
    if (top_resp_valid) begin
      top_data <= top_resp_rdata;
    end
    if (ring_in_valid) begin
      ring_data <= ring_in_data;
    end
  end

  // REQUEST REGISTERS
  logic slice_access;
  logic group_access;

  assign slice_access = access_addr[15];
  assign group_access = access_addr[15] && access_addr[11:10] == 2'b01;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      top_req_valid <= 1'b0;
      ring_out_valid <= 1'b0;
    end else begin
      top_req_valid <= access_start && !slice_access;
      ring_out_valid <= access_start && slice_access;
    end
  end

  always_ff @(posedge core_clk) begin
    if (access_start) begin
      top_req_write <= access_write;
      top_req_addr <= access_addr[14:0];
      top_req_wdata <= access_wdata[1:0];
      ring_out_write <= access_write;
      ring_out_addr <= access_addr;
      ring_out_data <= access_wdata;
    end
  end

  // ACCESS STATE
  logic       top_wait;
  logic       ring_wait;
  logic [3:0] slot_wait;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      top_wait <= 1'b0;
      ring_wait <= 1'b0;
    end else begin
      if (access_start) begin
        top_wait <= !slice_access;
        ring_wait <= slice_access;
      end else begin
        top_wait <= top_wait && !top_seen;
        ring_wait <= ring_wait && !ring_seen;
      end
    end
  end

  // SLOT REQUESTS FOR GROUP-TABLE ACCESSES
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      slot_wait <= '0;
      slot_request <= 1'b0;
    end else begin
      slot_request <= ring_wait && !ring_seen && group_access && slot_wait == '0;
      if (!ring_wait) begin
        slot_wait <= FIRST_SLOT_WAIT;
      end else if (slot_wait == '0) begin
        slot_wait <= SLOT_PERIOD_WAIT;
      end else begin
        slot_wait <= slot_wait - 4'd1;
      end
    end
  end

  assign access_done = (top_wait && top_seen) || (ring_wait && ring_seen);
  assign access_rdata = top_wait ? top_data : ring_data;

  // CHECKS
  // only the response to the access in progress comes back on the ring
  a_ring_response: assert property (@(posedge core_clk) disable iff (rst_n !== 1'b1)
    ring_in_valid |-> (ring_wait && ring_in_resp && ring_in_addr == access_addr && ring_in_write == access_write));

endmodule
