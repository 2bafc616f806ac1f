// One egress-port slice of the multicast replication block.
module mcr_slice #(
  parameter int PKEY_ENTRIES = 16
) (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic [2:0]   slice_id,

  // DESCRIPTOR BROADCAST
  input  logic         bcast_valid,
  input  logic         bcast_slot,
  input  logic [9:0]   bcast_group,
  input  logic [6:0]   bcast_handle,
  input  logic [12:0]  bcast_length,
  input  logic [15:0]  bcast_pkey,
  output logic         bcast_stall,
  output logic         cnt_valid,
  output logic [9:0]   cnt_count,
  output logic         rel_valid,
  output logic [6:0]   rel_handle,

  // CONFIGURATION RING
  input  logic         ring_in_valid,
  input  logic         ring_in_resp,
  input  logic         ring_in_write,
  input  logic [15:0]  ring_in_addr,
  input  logic [31:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic         ring_out_resp,
  output logic         ring_out_write,
  output logic [15:0]  ring_out_addr,
  output logic [31:0]  ring_out_data,

  // SHARED BUFFER
  output logic         sb_ready,
  input  logic         sb_credit,
  output logic         sb_req_valid,
  output logic [6:0]   sb_req_handle,
  output logic [6:0]   sb_req_beat,
  input  logic         sb_rd_valid,
  input  logic [511:0] sb_rd_data,

  // MAC STREAM
  output logic         axis_tvalid,
  input  logic         axis_tready,
  output logic [511:0] axis_tdata,
  output logic [63:0]  axis_tkeep,
  output logic         axis_tlast,

  // SCAN
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         scan_mode,
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  // Scan flops are swapped in and stitched after synthesis
  assign scan_out = 16'd0;

  // GROUP LOOKUP
  logic        push_valid;
  logic [6:0]  push_handle;
  logic [12:0] push_length;
  logic [15:0] push_pkey;
  logic [9:0]  push_count;
  logic [8:0]  push_pointer;
  logic [2:0]  pipeline_valid;
  logic        init_active;
  logic        gt_req;
  logic        gt_req_write;
  logic [9:0]  gt_req_index;
  logic [33:0] gt_req_word;
  logic        gt_take;
  logic        gt_done;
  logic [26:0] gt_rd_data;
  logic        ev_group_corrected;
  logic        ev_group_uncorrectable;
  logic        group_zero_count;

  mcr_group_lookup u_group_lookup (
    .core_clk               (core_clk),
    .rst_n                  (rst_n),
    .bcast_valid            (bcast_valid),
    .bcast_slot             (bcast_slot),
    .bcast_group            (bcast_group),
    .bcast_handle           (bcast_handle),
    .bcast_length           (bcast_length),
    .bcast_pkey             (bcast_pkey),
    .cnt_valid              (cnt_valid),
    .cnt_count              (cnt_count),
    .push_valid             (push_valid),
    .push_handle            (push_handle),
    .push_length            (push_length),
    .push_pkey              (push_pkey),
    .push_count             (push_count),
    .push_pointer           (push_pointer),
    .pipeline_valid         (pipeline_valid),
    .init_active            (init_active),
    .gt_req                 (gt_req),
    .gt_req_write           (gt_req_write),
    .gt_req_index           (gt_req_index),
    .gt_req_word            (gt_req_word),
    .gt_take                (gt_take),
    .gt_done                (gt_done),
    .gt_rd_data             (gt_rd_data),
    .ev_group_corrected     (ev_group_corrected),
    .ev_group_uncorrectable (ev_group_uncorrectable),
    .group_zero_count       (group_zero_count)
  );

  // WORK QUEUE
  logic        head_valid;
  logic [6:0]  head_handle;
  logic [12:0] head_length;
  logic [15:0] head_pkey;
  logic [9:0]  head_count;
  logic [8:0]  head_pointer;
  logic        pop;

  mcr_work_queue u_work_queue (
    .core_clk       (core_clk),
    .rst_n          (rst_n),
    .push_valid     (push_valid),
    .push_handle    (push_handle),
    .push_length    (push_length),
    .push_pkey      (push_pkey),
    .push_count     (push_count),
    .push_pointer   (push_pointer),
    .pipeline_valid (pipeline_valid),
    .init_active    (init_active),
    .head_valid     (head_valid),
    .head_handle    (head_handle),
    .head_length    (head_length),
    .head_pkey      (head_pkey),
    .head_count     (head_count),
    .head_pointer   (head_pointer),
    .pop            (pop),
    .bcast_stall    (bcast_stall)
  );

  // COPY FETCH
  logic        ct_req;
  logic        ct_write;
  logic [8:0]  ct_index;
  logic [63:0] ct_word;
  logic        ct_take;
  logic        ct_done;
  logic [56:0] ct_rd_data;
  logic        cf_valid;
  logic        cf_ready;
  logic [6:0]  cf_handle;
  logic [12:0] cf_length;
  logic [15:0] cf_pkey;
  logic [15:0] cf_dlid;
  logic [15:0] cf_slid;
  logic [3:0]  cf_sl;
  logic        cf_full_only;
  logic        cf_uncorrectable;
  logic        ev_copy_corrected;
  logic        ev_copy_uncorrectable;

  mcr_copy_fetch u_copy_fetch (
    .core_clk              (core_clk),
    .rst_n                 (rst_n),
    .head_valid            (head_valid),
    .head_handle           (head_handle),
    .head_length           (head_length),
    .head_pkey             (head_pkey),
    .head_count            (head_count),
    .head_pointer          (head_pointer),
    .pop                   (pop),
    .ct_req                (ct_req),
    .ct_write              (ct_write),
    .ct_index              (ct_index),
    .ct_word               (ct_word),
    .ct_take               (ct_take),
    .ct_done               (ct_done),
    .ct_rd_data            (ct_rd_data),
    .cf_valid              (cf_valid),
    .cf_ready              (cf_ready),
    .cf_handle             (cf_handle),
    .cf_length             (cf_length),
    .cf_pkey               (cf_pkey),
    .cf_dlid               (cf_dlid),
    .cf_slid               (cf_slid),
    .cf_sl                 (cf_sl),
    .cf_full_only          (cf_full_only),
    .cf_uncorrectable      (cf_uncorrectable),
    .ev_copy_corrected     (ev_copy_corrected),
    .ev_copy_uncorrectable (ev_copy_uncorrectable)
  );

  // COPY PATH
  logic        pk_wr_en;
  logic [5:0]  pk_wr_index;
  logic [16:0] pk_wr_data;
  logic [5:0]  pk_rd_index;
  logic [16:0] pk_rd_data;
  logic [63:0] sl2vl;
  logic        ev_copy_sent;
  logic        ev_pkey_drop;
  logic        ev_ecc_drop;

  mcr_copy_path #(
    .PKEY_ENTRIES (PKEY_ENTRIES)
  ) u_copy_path (
    .core_clk         (core_clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .cf_valid         (cf_valid),
    .cf_ready         (cf_ready),
    .cf_handle        (cf_handle),
    .cf_length        (cf_length),
    .cf_pkey          (cf_pkey),
    .cf_dlid          (cf_dlid),
    .cf_slid          (cf_slid),
    .cf_sl            (cf_sl),
    .cf_full_only     (cf_full_only),
    .cf_uncorrectable (cf_uncorrectable),
    .pk_wr_en         (pk_wr_en),
    .pk_wr_index      (pk_wr_index),
    .pk_wr_data       (pk_wr_data),
    .pk_rd_index      (pk_rd_index),
    .pk_rd_data       (pk_rd_data),
    .sl2vl            (sl2vl),
    .ev_copy_sent     (ev_copy_sent),
    .ev_pkey_drop     (ev_pkey_drop),
    .ev_ecc_drop      (ev_ecc_drop),
    .sb_ready         (sb_ready),
    .sb_credit        (sb_credit),
    .sb_req_valid     (sb_req_valid),
    .sb_req_handle    (sb_req_handle),
    .sb_req_beat      (sb_req_beat),
    .sb_rd_valid      (sb_rd_valid),
    .sb_rd_data       (sb_rd_data),
    .axis_tvalid      (axis_tvalid),
    .axis_tready      (axis_tready),
    .axis_tdata       (axis_tdata),
    .axis_tkeep       (axis_tkeep),
    .axis_tlast       (axis_tlast),
    .rel_valid        (rel_valid),
    .rel_handle       (rel_handle)
  );

  // SLICE REGISTERS
  mcr_slice_regs #(
    .PKEY_ENTRIES (PKEY_ENTRIES)
  ) u_slice_regs (
    .core_clk               (core_clk),
    .rst_n                  (rst_n),
    .slice_id               (slice_id),
    .ring_in_valid          (ring_in_valid),
    .ring_in_resp           (ring_in_resp),
    .ring_in_write          (ring_in_write),
    .ring_in_addr           (ring_in_addr),
    .ring_in_data           (ring_in_data),
    .ring_out_valid         (ring_out_valid),
    .ring_out_resp          (ring_out_resp),
    .ring_out_write         (ring_out_write),
    .ring_out_addr          (ring_out_addr),
    .ring_out_data          (ring_out_data),
    .pk_wr_en               (pk_wr_en),
    .pk_wr_index            (pk_wr_index),
    .pk_wr_data             (pk_wr_data),
    .pk_rd_index            (pk_rd_index),
    .pk_rd_data             (pk_rd_data),
    .sl2vl                  (sl2vl),
    .gt_req                 (gt_req),
    .gt_req_write           (gt_req_write),
    .gt_req_index           (gt_req_index),
    .gt_req_word            (gt_req_word),
    .gt_take                (gt_take),
    .gt_done                (gt_done),
    .gt_rd_data             (gt_rd_data),
    .ct_req                 (ct_req),
    .ct_write               (ct_write),
    .ct_index               (ct_index),
    .ct_word                (ct_word),
    .ct_take                (ct_take),
    .ct_done                (ct_done),
    .ct_rd_data             (ct_rd_data),
    .ev_group_corrected     (ev_group_corrected),
    .ev_group_uncorrectable (ev_group_uncorrectable),
    .ev_copy_corrected      (ev_copy_corrected),
    .ev_copy_uncorrectable  (ev_copy_uncorrectable),
    .ev_copy_sent           (ev_copy_sent),
    .ev_pkey_drop           (ev_pkey_drop),
    .ev_ecc_drop            (ev_ecc_drop),
    .ev_group_zero_count    (group_zero_count)
  );

endmodule
