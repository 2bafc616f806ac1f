// Slice ring stop with the slice's registers, counters and table access.
module mcr_slice_regs #(
  parameter int PKEY_ENTRIES = 32
) (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic [2:0]  slice_id,

  input  logic        ring_in_valid,
  input  logic        ring_in_resp,
  input  logic        ring_in_write,
  input  logic [15:0] ring_in_addr,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic        ring_out_resp,
  output logic        ring_out_write,
  output logic [15:0] ring_out_addr,
  output logic [31:0] ring_out_data,

  output logic        pk_wr_en,
  output logic [5:0]  pk_wr_index,
  output logic [16:0] pk_wr_data,
  output logic [5:0]  pk_rd_index,
  input  logic [16:0] pk_rd_data,
  output logic [63:0] sl2vl,

  output logic        gt_req,
  output logic        gt_req_write,
  output logic [9:0]  gt_req_index,
  output logic [33:0] gt_req_word,
  input  logic        gt_take,
  input  logic        gt_done,
  input  logic [26:0] gt_rd_data,

  output logic        ct_req,
  output logic        ct_write,
  output logic [8:0]  ct_index,
  output logic [63:0] ct_word,
  input  logic        ct_take,
  input  logic        ct_done,
  input  logic [56:0] ct_rd_data,

  input  logic        ev_group_corrected,
  input  logic        ev_group_uncorrectable,
  input  logic        ev_copy_corrected,
  input  logic        ev_copy_uncorrectable,
  input  logic        ev_copy_sent,
  input  logic        ev_pkey_drop,
  input  logic        ev_ecc_drop,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        ev_group_zero_count   // status bit 5 in revision B0
  /* verilator lint_on UNUSEDSIGNAL */
);

  localparam int COUNTERS = 7;

  // RING STOP
  // The ring is registered at the west edge and again at the east edge. A request for this slice
  // is taken off the ring, and its response goes out later in an idle ring cycle, since one access
  // at a time is on the ring.
  logic [2:0]  slice_id_q;
  logic        ring_valid;
  logic        ring_resp;
  logic        ring_write;
  logic [15:0] ring_addr;
  logic [31:0] ring_data;
  logic        consume;
  logic        req_valid;
  logic        req_fresh;
  logic        req_write;
  logic [15:0] req_addr;
  logic [31:0] req_data;
  logic        respond;
  logic [31:0] response_data;

  always_ff @(posedge core_clk) begin
    slice_id_q <= slice_id;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      ring_valid <= 1'b0;
      ring_resp <= 1'b0;
      ring_write <= 1'b0;
    end else begin
      ring_valid <= ring_in_valid;
      ring_resp <= ring_in_resp;
      ring_write <= ring_in_write;
    end
  end

  always_ff @(posedge core_clk) begin
    ring_addr <= ring_in_addr;
    ring_data <= ring_in_data;
  end

  assign consume = ring_valid & ~ring_resp & (ring_addr[14:12] == slice_id_q);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      req_valid <= 1'b0;
      req_fresh <= 1'b0;
    end else begin
      req_fresh <= consume;
      if (consume) begin
        req_valid <= 1'b1;
      end else if (respond) begin
        req_valid <= 1'b0;
      end
    end
  end

  // Nothing else is on the ring while a request is held, so any ring cycle may load it
  always_ff @(posedge core_clk) begin
    if (ring_valid) begin
      req_write <= ring_write;
      req_addr <= ring_addr;
      req_data <= ring_data;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_resp <= 1'b0;
      ring_out_write <= 1'b0;
    end else begin
      ring_out_valid <= respond | (ring_valid & ~consume);
      ring_out_resp <= respond | ring_resp;
      ring_out_write <= respond ? req_write : ring_write;
    end
  end

  always_ff @(posedge core_clk) begin
    ring_out_addr <= respond ? req_addr : ring_addr;
    ring_out_data <= respond ? response_data : ring_data;
  end

  // ADDRESS DECODE
  logic [11:0] offset;
  logic        is_pkey;
  logic        is_sl2vl;
  logic        is_status;
  logic        is_diagnostic;
  logic        is_counter;
  logic        is_group;
  logic        is_copy;
  logic        is_copy_sram;
  logic        local_done;
  logic        local_write;
  logic        local_reply;

  assign offset = req_addr[11:0];
  assign is_pkey = offset[11:6] == 6'd0 && int'(offset[5:0]) < PKEY_ENTRIES;
  assign is_sl2vl = offset[11:4] == 8'h04;
  assign is_status = offset == 12'h080;
  assign is_diagnostic = offset == 12'h081;
  assign is_counter = offset[11:3] == 9'h012 && offset[2:0] != 3'd7;
  assign is_group = offset[11:10] == 2'b01;
  assign is_copy = offset[11:10] == 2'b10;
  assign is_copy_sram = is_copy & (~req_write | offset[0]);

  // Register accesses finish in the cycle after the request was taken, table accesses when
  // their SRAM cycle is done.
  assign local_done = req_fresh & ~is_group & ~is_copy_sram;
  assign local_write = local_done & req_write;
  assign respond = local_reply | gt_done | ct_done;

  // Table requests are raised straight from the ring register, so that a group-table access can
  // use a broadcast slot that reaches the slice's input in the cycle after the request.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      gt_req <= 1'b0;
      ct_req <= 1'b0;
    end else begin
      if (consume && ring_addr[11:10] == 2'b01) begin
        gt_req <= 1'b1;
      end else if (gt_take) begin
        gt_req <= 1'b0;
      end
      // A write of a copy entry's lower word is only staged
      if (consume && ring_addr[11:10] == 2'b10 && (!ring_write || ring_addr[0])) begin
        ct_req <= 1'b1;
      end else if (ct_take) begin
        ct_req <= 1'b0;
      end
    end
  end

  // PARTITION TABLE
  assign pk_wr_en = local_write & is_pkey;
  assign pk_wr_index = offset[5:0];
  assign pk_wr_data = req_data[16:0];
  assign pk_rd_index = offset[5:0];

  // SL-TO-VL TABLE
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      sl2vl <= 64'd0;
    end else if (local_write && is_sl2vl) begin
      for (int sl = 0; sl < 16; sl++) begin
        if (offset[3:0] == sl[3:0]) begin
          sl2vl[4 * sl +: 4] <= req_data[3:0];
        end
      end
    end
  end

  // STATUS
  logic [4:0] status;
  logic [4:0] status_events;
  logic [4:0] status_clear;

  assign status_events = {ev_pkey_drop, ev_copy_uncorrectable, ev_copy_corrected, ev_group_uncorrectable,
                          ev_group_corrected};
  assign status_clear = (local_write && is_status) ? req_data[4:0] : 5'd0;

  // An event in the cycle of the clearing write leaves its bit set
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      status <= 5'd0;
    end else begin
      status <= (status & ~status_clear) | status_events;
    end
  end

  // DIAGNOSTIC
  logic [6:0] diagnostic_check;
  logic       diagnostic_group;
  logic       diagnostic_copy;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      diagnostic_check <= 7'd0;
      diagnostic_group <= 1'b0;
      diagnostic_copy <= 1'b0;
    end else if (local_write && is_diagnostic) begin
      diagnostic_check <= req_data[6:0];
      diagnostic_group <= req_data[8];
      diagnostic_copy <= req_data[9];
    end else begin
      if (gt_take && gt_req_write) begin
        diagnostic_group <= 1'b0;
      end
      if (ct_take && ct_write) begin
        diagnostic_copy <= 1'b0;
      end
    end
  end

  // GROUP-TABLE ACCESS
  // The word is encoded from the ring register and held in its own flops, because the SRAM's
  // write-data pins are reached through the initialization and slot multiplexers.
  logic [6:0] group_check;

  mcr_secded_enc27 u_group_encode (
    .data  (ring_data[26:0]),
    .check (group_check)
  );

  always_ff @(posedge core_clk) begin
    if (consume) begin
      gt_req_word <= {diagnostic_group ? diagnostic_check : group_check, ring_data[26:0]};
    end
  end

  assign gt_req_write = req_write;
  assign gt_req_index = offset[9:0];

  // COPY-TABLE ACCESS
  logic [31:0] staged_low;
  logic [56:0] copy_data;
  logic [6:0]  copy_check;

  // The staged word has no reset and survives a commit: a commit that a core reset makes the
  // core repeat must write the same entry again.
  always_ff @(posedge core_clk) begin
    if (local_write && is_copy) begin
      staged_low <= req_data;
    end
  end

  assign copy_data = {req_data[24:0], staged_low};

  mcr_secded_enc57 u_copy_encode (
    .data  (copy_data),
    .check (copy_check)
  );

  assign ct_write = req_write;
  assign ct_index = offset[9:1];
  assign ct_word = {diagnostic_copy ? diagnostic_check : copy_check, copy_data};

  // COUNTERS
  // Each counter is two 16-bit halves with the carry between them registered, to keep a 32-bit
  // increment out of one cycle. A read adds a carry still in flight.
  logic [COUNTERS-1:0] counter_events;
  logic [15:0]         counter_low [COUNTERS];
  logic [15:0]         counter_high [COUNTERS];
  logic [COUNTERS-1:0] counter_carry;

  assign counter_events = {ev_copy_uncorrectable, ev_copy_corrected, ev_group_uncorrectable, ev_group_corrected,
                           ev_ecc_drop, ev_pkey_drop, ev_copy_sent};

  always_ff @(posedge core_clk) begin
    for (int c = 0; c < COUNTERS; c++) begin
      if (!rst_n) begin
        counter_low[c] <= 16'd0;
        counter_high[c] <= 16'd0;
        counter_carry[c] <= 1'b0;
      end else begin
        if (counter_events[c]) begin
          counter_low[c] <= counter_low[c] + 16'd1;
        end
        if (counter_carry[c]) begin
          counter_high[c] <= counter_high[c] + 16'd1;
        end
        counter_carry[c] <= counter_events[c] & (counter_low[c] == 16'hFFFF);
      end
    end
  end

  // READ DATA
  logic [31:0] local_data;
  logic [3:0]  vl_entry;

  always_comb begin
    vl_entry = 4'd0;
    for (int sl = 0; sl < 16; sl++) begin
      if (offset[3:0] == sl[3:0]) begin
        vl_entry = sl2vl[4 * sl +: 4];
      end
    end
  end

  logic [15:0] read_low;
  logic [15:0] read_high;
  logic        read_carry;

  always_comb begin
    read_low = 16'd0;
    read_high = 16'd0;
    read_carry = 1'b0;
    for (int c = 0; c < COUNTERS; c++) begin
      if (offset[2:0] == c[2:0]) begin
        read_low = counter_low[c];
        read_high = counter_high[c];
        read_carry = counter_carry[c];
      end
    end
  end

  always_comb begin
    local_data = 32'd0;
    if (is_pkey) begin
      local_data = {15'd0, pk_rd_data};
    end
    if (is_sl2vl) begin
      local_data = {28'd0, vl_entry};
    end
    if (is_status) begin
      local_data = {27'd0, status};
    end
    if (is_diagnostic) begin
      local_data = {22'd0, diagnostic_copy, diagnostic_group, 1'b0, diagnostic_check};
    end
    if (is_counter) begin
      local_data = {read_high + {15'd0, read_carry}, read_low};
    end
  end

  // Register reads are held one cycle before the response, which keeps the partition-table
  // read multiplexer out of the ring output path.
  logic [31:0] local_data_q;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      local_reply <= 1'b0;
    end else begin
      local_reply <= local_done;
    end
  end

  always_ff @(posedge core_clk) begin
    local_data_q <= local_data;
  end

  always_comb begin
    response_data = 32'd0;
    if (!req_write) begin
      if (gt_done) begin
        response_data = {5'd0, gt_rd_data};
      end else if (ct_done) begin
        response_data = offset[0] ? {7'd0, ct_rd_data[56:32]} : ct_rd_data[31:0];
      end else begin
        response_data = local_data_q;
      end
    end
  end

  // ASSERTIONS
  a_one_access: assert property (@(posedge core_clk) disable iff (!rst_n) ring_valid |-> !req_valid)
    else $error("ring request while another access is held");
  a_idle_ring: assert property (@(posedge core_clk) disable iff (!rst_n) respond |-> !ring_valid)
    else $error("ring traffic in the response cycle");
  a_respond_held: assert property (@(posedge core_clk) disable iff (!rst_n) respond |-> req_valid)
    else $error("ring response without a request");

endmodule
