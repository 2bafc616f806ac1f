// Group-table lookup of each broadcast descriptor, with the table's initialization and register access.
module mcr_group_lookup (
  input  logic        core_clk,
  input  logic        rst_n,

  input  logic        bcast_valid,
  input  logic        bcast_slot,
  input  logic [9:0]  bcast_group,
  input  logic [6:0]  bcast_handle,
  input  logic [12:0] bcast_length,
  input  logic [15:0] bcast_pkey,

  output logic        cnt_valid,
  output logic [9:0]  cnt_count,

  output logic        push_valid,
  output logic [6:0]  push_handle,
  output logic [12:0] push_length,
  output logic [15:0] push_pkey,
  output logic [9:0]  push_count,
  output logic [8:0]  push_pointer,
  output logic [2:0]  pipeline_valid,    // descriptors at T2, T3 and T4
  output logic        init_active,

  input  logic        gt_req,
  input  logic        gt_req_write,
  input  logic [9:0]  gt_req_index,
  input  logic [33:0] gt_req_word,
  output logic        gt_take,
  output logic        gt_done,
  output logic [26:0] gt_rd_data,

  output logic        ev_group_corrected,
  output logic        ev_group_uncorrectable,
  output logic        group_zero_count
);

  // T2: BROADCAST INPUT REGISTER
  logic        t2_valid;
  logic        t2_slot;
  logic [9:0]  t2_group;
  logic [6:0]  t2_handle;
  logic [12:0] t2_length;
  logic [15:0] t2_pkey;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      t2_valid <= 1'b0;
      t2_slot <= 1'b0;
    end else begin
      t2_valid <= bcast_valid;
      t2_slot <= bcast_slot;
    end
  end

  always_ff @(posedge core_clk) begin
    t2_group <= bcast_group;
    t2_handle <= bcast_handle;
    t2_length <= bcast_length;
    t2_pkey <= bcast_pkey;
  end

  // INITIALIZATION
  // Every entry is written as invalid after each reset. The all-zero word is a valid code word,
  // so the invalid word with correct check bits is zero.
  logic [7:0] init_index;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      init_active <= 1'b1;
      init_index <= 8'd0;
    end else if (init_active) begin
      init_index <= init_index + 8'd1;
      if (init_index == 8'd255) begin
        init_active <= 1'b0;
      end
    end
  end

  // SRAM ACCESS AT T2
  // A waiting register access takes the first broadcast slot after the initialization.
  logic       ring_use;
  logic [9:0] access_group;
  logic [3:0] bank_select;
  logic [3:0] sram_ce;
  logic       sram_we;
  logic [7:0] sram_addr;
  logic [33:0] sram_wdata;
  logic [33:0] sram_rdata [4];

  assign ring_use = t2_slot & gt_req & ~init_active;
  assign gt_take = ring_use;
  assign access_group = ring_use ? gt_req_index : t2_group;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_select[b] = access_group[9:8] == b[1:0];
    end
  end

  assign sram_ce = {4{init_active}} | ({4{t2_valid | ring_use}} & bank_select);
  assign sram_we = init_active | (ring_use & gt_req_write);
  assign sram_addr = init_active ? init_index : access_group[7:0];
  assign sram_wdata = init_active ? 34'd0 : gt_req_word;

  for (genvar b = 0; b < 4; b++) begin : g_bank
    mcr_sram_256x34 u_sram (
      .clk   (core_clk),
      .ce    (sram_ce[b]),
      .we    (sram_we),
      .addr  (sram_addr),
      .wdata (sram_wdata),
      .rdata (sram_rdata[b])
    );
  end

  // T3: READ AND DECODE
  logic        t3_valid;
  logic        t3_ring;
  logic [1:0]  t3_bank;
  logic [6:0]  t3_handle;
  logic [12:0] t3_length;
  logic [15:0] t3_pkey;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      t3_valid <= 1'b0;
      t3_ring <= 1'b0;
    end else begin
      t3_valid <= t2_valid;
      t3_ring <= ring_use;
    end
  end

  always_ff @(posedge core_clk) begin
    t3_bank <= access_group[9:8];
    t3_handle <= t2_handle;
    t3_length <= t2_length;
    t3_pkey <= t2_pkey;
  end

  logic [33:0] read_word;
  logic [26:0] entry;
  logic        entry_corrected;
  logic        entry_uncorrectable;
  logic        entry_ok;
  logic [9:0]  entry_count;

  assign read_word = sram_rdata[t3_bank];

  mcr_secded_dec27 u_decode (
    .data_in       (read_word[26:0]),
    .check_in      (read_word[33:27]),
    .data_out      (entry),
    .corrected     (entry_corrected),
    .uncorrectable (entry_uncorrectable)
  );

  // An uncorrectable entry reads as invalid, and counts above 512 are taken as 512
  assign entry_ok = entry[19] & ~entry_uncorrectable;
  assign entry_count = entry[18] ? 10'd512 : entry[18:9];

  // T4: COUNT REGISTER
  logic t4_entry_ok;
  logic t4_count_nonzero;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      cnt_valid <= 1'b0;
      cnt_count <= 10'd0;
      gt_done <= 1'b0;
      ev_group_corrected <= 1'b0;
      ev_group_uncorrectable <= 1'b0;
    end else begin
      cnt_valid <= t3_valid;
      cnt_count <= (t3_valid & entry_ok) ? entry_count : 10'd0;
      gt_done <= t3_ring;
      ev_group_corrected <= t3_valid & entry_corrected;
      ev_group_uncorrectable <= t3_valid & entry_uncorrectable;
    end
  end

  always_ff @(posedge core_clk) begin
    t4_entry_ok <= entry_ok;
    t4_count_nonzero <= |entry[18:9];
    push_count <= entry_count;
    push_pointer <= entry[8:0];
    push_handle <= t3_handle;
    push_length <= t3_length;
    push_pkey <= t3_pkey;
    gt_rd_data <= entry;
  end

  // WORK-QUEUE PUSH
  assign push_valid = cnt_valid & t4_entry_ok & t4_count_nonzero;
  assign pipeline_valid = {t2_valid, t3_valid, cnt_valid};

  // A valid entry with a zero count. Nothing reads it in revision A0; revision B0 sets a sticky
  // status bit from it.
  assign group_zero_count = cnt_valid & t4_entry_ok & ~t4_count_nonzero;

  // ASSERTIONS
  a_count_latency: assert property (@(posedge core_clk) disable iff (!rst_n) cnt_valid == $past(t2_valid, 2))
    else $error("cnt_valid is not two cycles after the broadcast register");
  a_valid_slot: assert property (@(posedge core_clk) disable iff (!rst_n) !(bcast_valid && bcast_slot))
    else $error("bcast_valid and bcast_slot together");
  a_no_descriptor_in_init: assert property (@(posedge core_clk) disable iff (!rst_n) !(t2_valid && init_active))
    else $error("descriptor broadcast during the group-table initialization");
  a_count_range: assert property (@(posedge core_clk) disable iff (!rst_n) cnt_count <= 10'd512)
    else $error("count above 512");

endmodule
