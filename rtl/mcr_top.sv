// Top level of the multicast replication block, with the descriptor path, reference counts, register port and eight slices.
module mcr_top (
  // descriptors and free handles
  input  logic              desc_valid,
  output logic              desc_ready,
  input  logic [9:0]        desc_group,
  input  logic [6:0]        desc_handle,
  input  logic [12:0]       desc_length,
  input  logic [15:0]       desc_pkey,
  output logic              free_valid,
  output logic [6:0]        free_handle,

  // shared buffer, per slice
  output logic [7:0]        sb_ready,
  output logic [7:0]        sb_req_valid,
  output logic [7:0][6:0]   sb_req_handle,
  output logic [7:0][6:0]   sb_req_beat,
  input  logic [7:0]        sb_credit,
  input  logic [7:0]        sb_rd_valid,
  input  logic [7:0][511:0] sb_rd_data,

  // MAC streams, per slice
  output logic [7:0]        axis_tvalid,
  input  logic [7:0]        axis_tready,
  output logic [7:0][511:0] axis_tdata,
  output logic [7:0][63:0]  axis_tkeep,
  output logic [7:0]        axis_tlast,

  // register port
  input  logic              cfg_req,
  input  logic              cfg_write,
  input  logic [15:0]       cfg_addr,
  input  logic [31:0]       cfg_wdata,
  output logic              cfg_ack,
  output logic [31:0]       cfg_rdata,

  // clocks and resets
  input  logic              core_clk,
  input  logic              core_rst_n,
  input  logic              cfg_clk,
  input  logic              cfg_rst_n,

  // test
  input  logic              scan_en,
  input  logic              scan_mode,
  // Chains 16 to 18 are the top's own, stitched after synthesis, so their inputs are not read here.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [18:0]       scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [18:0]       scan_out
);

  // RESETS
  logic       core_rst_sync_n;
  logic       cfg_rst_sync_n;
  logic [7:0] slice_rst_n;
  logic       west_rst_n;
  logic       middle_rst_n;

  mcr_rst_sync u_core_rst_sync (
    .clk         (core_clk),
    .rst_async_n (core_rst_n),
    .rst_n       (core_rst_sync_n)
  );

  mcr_rst_sync u_cfg_rst_sync (
    .clk         (cfg_clk),
    .rst_async_n (cfg_rst_n),
    .rst_n       (cfg_rst_sync_n)
  );

  mcr_reset_pipe u_reset_pipe (
    .core_clk     (core_clk),
    .rst_n        (core_rst_sync_n),
    .slice_rst_n  (slice_rst_n),
    .west_rst_n   (west_rst_n),
    .middle_rst_n (middle_rst_n)
  );

  // SLICE CONNECTIONS
  logic [7:0]       bcast_valid;
  logic [7:0]       bcast_slot;
  logic [7:0][9:0]  bcast_group;
  logic [7:0][6:0]  bcast_handle;
  logic [7:0][12:0] bcast_length;
  logic [7:0][15:0] bcast_pkey;
  logic [7:0]       slice_stall;
  logic [7:0]       slice_cnt_valid;
  logic [7:0][9:0]  slice_cnt_count;
  logic [7:0]       slice_rel_valid;
  logic [7:0][6:0]  slice_rel_handle;

  // ring between slices: index s is the input of slice s, index 8 the output of slice 7
  logic [8:0]       ring_valid;
  logic [8:0]       ring_resp;
  logic [8:0]       ring_write;
  logic [8:0][15:0] ring_addr;
  logic [8:0][31:0] ring_data;

  // scan chains 0 to 15 through the slices in series
  logic [8:0][15:0] slice_scan;

  // DESCRIPTOR INPUT
  logic         mid_slot_request;
  logic         mid_init_done;
  logic [7:0]   mid_stall;
  logic [127:0] handle_busy;
  logic         send_load;
  logic         send_valid;
  logic         send_slot;
  logic [9:0]   send_group;
  logic [6:0]   send_handle;
  logic [12:0]  send_length;
  logic [15:0]  send_pkey;
  logic         take_offered;
  logic         take_valid;
  logic [6:0]   take_handle;
  logic         take_bad_length;
  logic         ev_accepted;
  logic         ev_busy_drop;
  logic         ev_bad_length;

  mcr_desc_in u_desc_in (
    .core_clk        (core_clk),
    .rst_n           (middle_rst_n),
    .desc_valid      (desc_valid),
    .desc_ready      (desc_ready),
    .desc_group      (desc_group),
    .desc_handle     (desc_handle),
    .desc_length     (desc_length),
    .desc_pkey       (desc_pkey),
    .slice_stall     (mid_stall),
    .slot_request    (mid_slot_request),
    .handle_busy     (handle_busy),
    .send_load       (send_load),
    .send_valid      (send_valid),
    .send_slot       (send_slot),
    .send_group      (send_group),
    .send_handle     (send_handle),
    .send_length     (send_length),
    .send_pkey       (send_pkey),
    .take_offered    (take_offered),
    .take_valid      (take_valid),
    .take_handle     (take_handle),
    .take_bad_length (take_bad_length),
    .ev_accepted     (ev_accepted),
    .ev_busy_drop    (ev_busy_drop),
    .ev_bad_length   (ev_bad_length),
    .init_done       (mid_init_done)
  );

  // BAND PIPELINE
  logic [7:0]      mid_cnt_valid;
  logic [7:0][9:0] mid_cnt_count;
  logic [7:0][7:0]  mid_rel_low;
  logic [7:0][15:0] mid_rel_high;
  logic            mid_ring_valid;
  logic            mid_ring_resp;
  logic            mid_ring_write;
  logic [15:0]     mid_ring_addr;
  logic [31:0]     mid_ring_data;
  logic            west_slot_request;
  logic            west_init_done;

  mcr_broadcast u_broadcast (
    .core_clk          (core_clk),
    .send_load         (send_load),
    .send_valid        (send_valid),
    .send_slot         (send_slot),
    .send_group        (send_group),
    .send_handle       (send_handle),
    .send_length       (send_length),
    .send_pkey         (send_pkey),
    .bcast_valid       (bcast_valid),
    .bcast_slot        (bcast_slot),
    .bcast_group       (bcast_group),
    .bcast_handle      (bcast_handle),
    .bcast_length      (bcast_length),
    .bcast_pkey        (bcast_pkey),
    .slice_stall       (slice_stall),
    .slice_cnt_valid   (slice_cnt_valid),
    .slice_cnt_count   (slice_cnt_count),
    .slice_rel_valid   (slice_rel_valid),
    .slice_rel_handle  (slice_rel_handle),
    .mid_stall         (mid_stall),
    .mid_cnt_valid     (mid_cnt_valid),
    .mid_cnt_count     (mid_cnt_count),
    .mid_rel_low       (mid_rel_low),
    .mid_rel_high      (mid_rel_high),
    .east_ring_valid   (ring_valid[8]),
    .east_ring_resp    (ring_resp[8]),
    .east_ring_write   (ring_write[8]),
    .east_ring_addr    (ring_addr[8]),
    .east_ring_data    (ring_data[8]),
    .mid_ring_valid    (mid_ring_valid),
    .mid_ring_resp     (mid_ring_resp),
    .mid_ring_write    (mid_ring_write),
    .mid_ring_addr     (mid_ring_addr),
    .mid_ring_data     (mid_ring_data),
    .west_slot_request (west_slot_request),
    .mid_slot_request  (mid_slot_request),
    .mid_init_done     (mid_init_done),
    .west_init_done    (west_init_done)
  );

  // REFERENCE COUNTS AND FREE HANDLES
  logic [127:0]       zero_found;
  logic [127:0][13:0] handle_count;
  logic [127:0]       handle_counted;
  logic [127:0]       handle_pending;
  logic               clear_valid;
  logic [6:0]         clear_handle;

  mcr_refcount u_refcount (
    .core_clk        (core_clk),
    .rst_n           (middle_rst_n),
    .scan_en         (scan_en),
    .take_offered    (take_offered),
    .take_valid      (take_valid),
    .take_handle     (take_handle),
    .take_bad_length (take_bad_length),
    .cnt_valid       (mid_cnt_valid),
    .cnt_count       (mid_cnt_count),
    .rel_low         (mid_rel_low),
    .rel_high        (mid_rel_high),
    .clear_valid     (clear_valid),
    .clear_handle    (clear_handle),
    .zero_found      (zero_found),
    .handle_count    (handle_count),
    .handle_counted  (handle_counted),
    .handle_busy     (handle_busy)
  );

  mcr_free_return u_free_return (
    .core_clk     (core_clk),
    .rst_n        (middle_rst_n),
    .zero_found   (zero_found),
    .free_valid   (free_valid),
    .free_handle  (free_handle),
    .clear_valid  (clear_valid),
    .clear_handle (clear_handle),
    .pending      (handle_pending)
  );

  // REGISTER PORT
  logic        req_level;
  logic        hold_write;
  logic [15:0] hold_addr;
  logic [31:0] hold_wdata;
  logic        busy_level;
  logic        ack_level;
  logic [31:0] rdata_hold;
  logic        access_start;
  logic        access_write;
  logic [15:0] access_addr;
  logic [31:0] access_wdata;
  logic        access_done;
  logic [31:0] access_rdata;
  logic        top_req_valid;
  logic        top_req_write;
  logic [14:0] top_req_addr;
  logic [1:0]  top_req_wdata;
  logic        top_resp_valid;
  logic [31:0] top_resp_rdata;

  mcr_cfg_port u_cfg_port (
    .cfg_clk    (cfg_clk),
    .rst_n      (cfg_rst_sync_n),
    .cfg_req    (cfg_req),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ack    (cfg_ack),
    .cfg_rdata  (cfg_rdata),
    .req_level  (req_level),
    .hold_write (hold_write),
    .hold_addr  (hold_addr),
    .hold_wdata (hold_wdata),
    .busy_level (busy_level),
    .ack_level  (ack_level),
    .core_rdata (rdata_hold)
  );

  mcr_cfg_cdc u_cfg_cdc (
    .core_clk     (core_clk),
    .rst_n        (west_rst_n),
    .init_done    (west_init_done),
    .req_level    (req_level),
    .hold_write   (hold_write),
    .hold_addr    (hold_addr),
    .hold_wdata   (hold_wdata),
    .busy_level   (busy_level),
    .ack_level    (ack_level),
    .rdata_hold   (rdata_hold),
    .access_start (access_start),
    .access_write (access_write),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .access_done  (access_done),
    .access_rdata (access_rdata)
  );

  mcr_ring_master u_ring_master (
    .core_clk       (core_clk),
    .rst_n          (west_rst_n),
    .access_start   (access_start),
    .access_write   (access_write),
    .access_addr    (access_addr),
    .access_wdata   (access_wdata),
    .access_done    (access_done),
    .access_rdata   (access_rdata),
    .top_req_valid  (top_req_valid),
    .top_req_write  (top_req_write),
    .top_req_addr   (top_req_addr),
    .top_req_wdata  (top_req_wdata),
    .top_resp_valid (top_resp_valid),
    .top_resp_rdata (top_resp_rdata),
    .ring_out_valid (ring_valid[0]),
    .ring_out_write (ring_write[0]),
    .ring_out_addr  (ring_addr[0]),
    .ring_out_data  (ring_data[0]),
    .ring_in_valid  (mid_ring_valid),
    .ring_in_resp   (mid_ring_resp),
    .ring_in_write  (mid_ring_write),
    .ring_in_addr   (mid_ring_addr),
    .ring_in_data   (mid_ring_data),
    .slot_request   (west_slot_request)
  );

  // the master only sends requests
  assign ring_resp[0] = 1'b0;

  mcr_top_regs u_top_regs (
    .core_clk       (core_clk),
    .rst_n          (middle_rst_n),
    .req_valid      (top_req_valid),
    .req_write      (top_req_write),
    .req_addr       (top_req_addr),
    .req_wdata      (top_req_wdata),
    .resp_valid     (top_resp_valid),
    .resp_rdata     (top_resp_rdata),
    .ev_busy_drop   (ev_busy_drop),
    .ev_bad_length  (ev_bad_length),
    .ev_accepted    (ev_accepted),
    .ev_returned    (free_valid),
    .handle_count   (handle_count),
    .handle_counted (handle_counted),
    .handle_busy    (handle_busy),
    .handle_pending (handle_pending)
  );

  // SLICES, WEST TO EAST
  mcr_slice u_slice_0 (
    .core_clk       (core_clk),
    .rst_n          (slice_rst_n[0]),
    .slice_id       (3'd0),
    .bcast_valid    (bcast_valid[0]),
    .bcast_slot     (bcast_slot[0]),
    .bcast_group    (bcast_group[0]),
    .bcast_handle   (bcast_handle[0]),
    .bcast_length   (bcast_length[0]),
    .bcast_pkey     (bcast_pkey[0]),
    .bcast_stall    (slice_stall[0]),
    .cnt_valid      (slice_cnt_valid[0]),
    .cnt_count      (slice_cnt_count[0]),
    .rel_valid      (slice_rel_valid[0]),
    .rel_handle     (slice_rel_handle[0]),
    .ring_in_valid  (ring_valid[0]),
    .ring_in_resp   (ring_resp[0]),
    .ring_in_write  (ring_write[0]),
    .ring_in_addr   (ring_addr[0]),
    .ring_in_data   (ring_data[0]),
    .ring_out_valid (ring_valid[1]),
    .ring_out_resp  (ring_resp[1]),
    .ring_out_write (ring_write[1]),
    .ring_out_addr  (ring_addr[1]),
    .ring_out_data  (ring_data[1]),
    .sb_ready       (sb_ready[0]),
    .sb_credit      (sb_credit[0]),
    .sb_req_valid   (sb_req_valid[0]),
    .sb_req_handle  (sb_req_handle[0]),
    .sb_req_beat    (sb_req_beat[0]),
    .sb_rd_valid    (sb_rd_valid[0]),
    .sb_rd_data     (sb_rd_data[0]),
    .axis_tvalid    (axis_tvalid[0]),
    .axis_tready    (axis_tready[0]),
    .axis_tdata     (axis_tdata[0]),
    .axis_tkeep     (axis_tkeep[0]),
    .axis_tlast     (axis_tlast[0]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (slice_scan[0]),
    .scan_out       (slice_scan[1])
  );

  mcr_slice u_slice_1 (
    .core_clk       (core_clk),
    .rst_n          (slice_rst_n[1]),
    .slice_id       (3'd1),
    .bcast_valid    (bcast_valid[1]),
    .bcast_slot     (bcast_slot[1]),
    .bcast_group    (bcast_group[1]),
    .bcast_handle   (bcast_handle[1]),
    .bcast_length   (bcast_length[1]),
    .bcast_pkey     (bcast_pkey[1]),
    .bcast_stall    (slice_stall[1]),
    .cnt_valid      (slice_cnt_valid[1]),
    .cnt_count      (slice_cnt_count[1]),
    .rel_valid      (slice_rel_valid[1]),
    .rel_handle     (slice_rel_handle[1]),
    .ring_in_valid  (ring_valid[1]),
    .ring_in_resp   (ring_resp[1]),
    .ring_in_write  (ring_write[1]),
    .ring_in_addr   (ring_addr[1]),
    .ring_in_data   (ring_data[1]),
    .ring_out_valid (ring_valid[2]),
    .ring_out_resp  (ring_resp[2]),
    .ring_out_write (ring_write[2]),
    .ring_out_addr  (ring_addr[2]),
    .ring_out_data  (ring_data[2]),
    .sb_ready       (sb_ready[1]),
    .sb_credit      (sb_credit[1]),
    .sb_req_valid   (sb_req_valid[1]),
    .sb_req_handle  (sb_req_handle[1]),
    .sb_req_beat    (sb_req_beat[1]),
    .sb_rd_valid    (sb_rd_valid[1]),
    .sb_rd_data     (sb_rd_data[1]),
    .axis_tvalid    (axis_tvalid[1]),
    .axis_tready    (axis_tready[1]),
    .axis_tdata     (axis_tdata[1]),
    .axis_tkeep     (axis_tkeep[1]),
    .axis_tlast     (axis_tlast[1]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (slice_scan[1]),
    .scan_out       (slice_scan[2])
  );

  mcr_slice u_slice_2 (
    .core_clk       (core_clk),
    .rst_n          (slice_rst_n[2]),
    .slice_id       (3'd2),
    .bcast_valid    (bcast_valid[2]),
    .bcast_slot     (bcast_slot[2]),
    .bcast_group    (bcast_group[2]),
    .bcast_handle   (bcast_handle[2]),
    .bcast_length   (bcast_length[2]),
    .bcast_pkey     (bcast_pkey[2]),
    .bcast_stall    (slice_stall[2]),
    .cnt_valid      (slice_cnt_valid[2]),
    .cnt_count      (slice_cnt_count[2]),
    .rel_valid      (slice_rel_valid[2]),
    .rel_handle     (slice_rel_handle[2]),
    .ring_in_valid  (ring_valid[2]),
    .ring_in_resp   (ring_resp[2]),
    .ring_in_write  (ring_write[2]),
    .ring_in_addr   (ring_addr[2]),
    .ring_in_data   (ring_data[2]),
    .ring_out_valid (ring_valid[3]),
    .ring_out_resp  (ring_resp[3]),
    .ring_out_write (ring_write[3]),
    .ring_out_addr  (ring_addr[3]),
    .ring_out_data  (ring_data[3]),
    .sb_ready       (sb_ready[2]),
    .sb_credit      (sb_credit[2]),
    .sb_req_valid   (sb_req_valid[2]),
    .sb_req_handle  (sb_req_handle[2]),
    .sb_req_beat    (sb_req_beat[2]),
    .sb_rd_valid    (sb_rd_valid[2]),
    .sb_rd_data     (sb_rd_data[2]),
    .axis_tvalid    (axis_tvalid[2]),
    .axis_tready    (axis_tready[2]),
    .axis_tdata     (axis_tdata[2]),
    .axis_tkeep     (axis_tkeep[2]),
    .axis_tlast     (axis_tlast[2]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (slice_scan[2]),
    .scan_out       (slice_scan[3])
  );

  mcr_slice u_slice_3 (
    .core_clk       (core_clk),
    .rst_n          (slice_rst_n[3]),
    .slice_id       (3'd3),
    .bcast_valid    (bcast_valid[3]),
    .bcast_slot     (bcast_slot[3]),
    .bcast_group    (bcast_group[3]),
    .bcast_handle   (bcast_handle[3]),
    .bcast_length   (bcast_length[3]),
    .bcast_pkey     (bcast_pkey[3]),
    .bcast_stall    (slice_stall[3]),
    .cnt_valid      (slice_cnt_valid[3]),
    .cnt_count      (slice_cnt_count[3]),
    .rel_valid      (slice_rel_valid[3]),
    .rel_handle     (slice_rel_handle[3]),
    .ring_in_valid  (ring_valid[3]),
    .ring_in_resp   (ring_resp[3]),
    .ring_in_write  (ring_write[3]),
    .ring_in_addr   (ring_addr[3]),
    .ring_in_data   (ring_data[3]),
    .ring_out_valid (ring_valid[4]),
    .ring_out_resp  (ring_resp[4]),
    .ring_out_write (ring_write[4]),
    .ring_out_addr  (ring_addr[4]),
    .ring_out_data  (ring_data[4]),
    .sb_ready       (sb_ready[3]),
    .sb_credit      (sb_credit[3]),
    .sb_req_valid   (sb_req_valid[3]),
    .sb_req_handle  (sb_req_handle[3]),
    .sb_req_beat    (sb_req_beat[3]),
    .sb_rd_valid    (sb_rd_valid[3]),
    .sb_rd_data     (sb_rd_data[3]),
    .axis_tvalid    (axis_tvalid[3]),
    .axis_tready    (axis_tready[3]),
    .axis_tdata     (axis_tdata[3]),
    .axis_tkeep     (axis_tkeep[3]),
    .axis_tlast     (axis_tlast[3]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (slice_scan[3]),
    .scan_out       (slice_scan[4])
  );

  mcr_slice u_slice_4 (
    .core_clk       (core_clk),
    .rst_n          (slice_rst_n[4]),
    .slice_id       (3'd4),
    .bcast_valid    (bcast_valid[4]),
    .bcast_slot     (bcast_slot[4]),
    .bcast_group    (bcast_group[4]),
    .bcast_handle   (bcast_handle[4]),
    .bcast_length   (bcast_length[4]),
    .bcast_pkey     (bcast_pkey[4]),
    .bcast_stall    (slice_stall[4]),
    .cnt_valid      (slice_cnt_valid[4]),
    .cnt_count      (slice_cnt_count[4]),
    .rel_valid      (slice_rel_valid[4]),
    .rel_handle     (slice_rel_handle[4]),
    .ring_in_valid  (ring_valid[4]),
    .ring_in_resp   (ring_resp[4]),
    .ring_in_write  (ring_write[4]),
    .ring_in_addr   (ring_addr[4]),
    .ring_in_data   (ring_data[4]),
    .ring_out_valid (ring_valid[5]),
    .ring_out_resp  (ring_resp[5]),
    .ring_out_write (ring_write[5]),
    .ring_out_addr  (ring_addr[5]),
    .ring_out_data  (ring_data[5]),
    .sb_ready       (sb_ready[4]),
    .sb_credit      (sb_credit[4]),
    .sb_req_valid   (sb_req_valid[4]),
    .sb_req_handle  (sb_req_handle[4]),
    .sb_req_beat    (sb_req_beat[4]),
    .sb_rd_valid    (sb_rd_valid[4]),
    .sb_rd_data     (sb_rd_data[4]),
    .axis_tvalid    (axis_tvalid[4]),
    .axis_tready    (axis_tready[4]),
    .axis_tdata     (axis_tdata[4]),
    .axis_tkeep     (axis_tkeep[4]),
    .axis_tlast     (axis_tlast[4]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (slice_scan[4]),
    .scan_out       (slice_scan[5])
  );

  mcr_slice u_slice_5 (
    .core_clk       (core_clk),
    .rst_n          (slice_rst_n[5]),
    .slice_id       (3'd5),
    .bcast_valid    (bcast_valid[5]),
    .bcast_slot     (bcast_slot[5]),
    .bcast_group    (bcast_group[5]),
    .bcast_handle   (bcast_handle[5]),
    .bcast_length   (bcast_length[5]),
    .bcast_pkey     (bcast_pkey[5]),
    .bcast_stall    (slice_stall[5]),
    .cnt_valid      (slice_cnt_valid[5]),
    .cnt_count      (slice_cnt_count[5]),
    .rel_valid      (slice_rel_valid[5]),
    .rel_handle     (slice_rel_handle[5]),
    .ring_in_valid  (ring_valid[5]),
    .ring_in_resp   (ring_resp[5]),
    .ring_in_write  (ring_write[5]),
    .ring_in_addr   (ring_addr[5]),
    .ring_in_data   (ring_data[5]),
    .ring_out_valid (ring_valid[6]),
    .ring_out_resp  (ring_resp[6]),
    .ring_out_write (ring_write[6]),
    .ring_out_addr  (ring_addr[6]),
    .ring_out_data  (ring_data[6]),
    .sb_ready       (sb_ready[5]),
    .sb_credit      (sb_credit[5]),
    .sb_req_valid   (sb_req_valid[5]),
    .sb_req_handle  (sb_req_handle[5]),
    .sb_req_beat    (sb_req_beat[5]),
    .sb_rd_valid    (sb_rd_valid[5]),
    .sb_rd_data     (sb_rd_data[5]),
    .axis_tvalid    (axis_tvalid[5]),
    .axis_tready    (axis_tready[5]),
    .axis_tdata     (axis_tdata[5]),
    .axis_tkeep     (axis_tkeep[5]),
    .axis_tlast     (axis_tlast[5]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (slice_scan[5]),
    .scan_out       (slice_scan[6])
  );

  mcr_slice u_slice_6 (
    .core_clk       (core_clk),
    .rst_n          (slice_rst_n[6]),
    .slice_id       (3'd6),
    .bcast_valid    (bcast_valid[6]),
    .bcast_slot     (bcast_slot[6]),
    .bcast_group    (bcast_group[6]),
    .bcast_handle   (bcast_handle[6]),
    .bcast_length   (bcast_length[6]),
    .bcast_pkey     (bcast_pkey[6]),
    .bcast_stall    (slice_stall[6]),
    .cnt_valid      (slice_cnt_valid[6]),
    .cnt_count      (slice_cnt_count[6]),
    .rel_valid      (slice_rel_valid[6]),
    .rel_handle     (slice_rel_handle[6]),
    .ring_in_valid  (ring_valid[6]),
    .ring_in_resp   (ring_resp[6]),
    .ring_in_write  (ring_write[6]),
    .ring_in_addr   (ring_addr[6]),
    .ring_in_data   (ring_data[6]),
    .ring_out_valid (ring_valid[7]),
    .ring_out_resp  (ring_resp[7]),
    .ring_out_write (ring_write[7]),
    .ring_out_addr  (ring_addr[7]),
    .ring_out_data  (ring_data[7]),
    .sb_ready       (sb_ready[6]),
    .sb_credit      (sb_credit[6]),
    .sb_req_valid   (sb_req_valid[6]),
    .sb_req_handle  (sb_req_handle[6]),
    .sb_req_beat    (sb_req_beat[6]),
    .sb_rd_valid    (sb_rd_valid[6]),
    .sb_rd_data     (sb_rd_data[6]),
    .axis_tvalid    (axis_tvalid[6]),
    .axis_tready    (axis_tready[6]),
    .axis_tdata     (axis_tdata[6]),
    .axis_tkeep     (axis_tkeep[6]),
    .axis_tlast     (axis_tlast[6]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (slice_scan[6]),
    .scan_out       (slice_scan[7])
  );

  mcr_slice u_slice_7 (
    .core_clk       (core_clk),
    .rst_n          (slice_rst_n[7]),
    .slice_id       (3'd7),
    .bcast_valid    (bcast_valid[7]),
    .bcast_slot     (bcast_slot[7]),
    .bcast_group    (bcast_group[7]),
    .bcast_handle   (bcast_handle[7]),
    .bcast_length   (bcast_length[7]),
    .bcast_pkey     (bcast_pkey[7]),
    .bcast_stall    (slice_stall[7]),
    .cnt_valid      (slice_cnt_valid[7]),
    .cnt_count      (slice_cnt_count[7]),
    .rel_valid      (slice_rel_valid[7]),
    .rel_handle     (slice_rel_handle[7]),
    .ring_in_valid  (ring_valid[7]),
    .ring_in_resp   (ring_resp[7]),
    .ring_in_write  (ring_write[7]),
    .ring_in_addr   (ring_addr[7]),
    .ring_in_data   (ring_data[7]),
    .ring_out_valid (ring_valid[8]),
    .ring_out_resp  (ring_resp[8]),
    .ring_out_write (ring_write[8]),
    .ring_out_addr  (ring_addr[8]),
    .ring_out_data  (ring_data[8]),
    .sb_ready       (sb_ready[7]),
    .sb_credit      (sb_credit[7]),
    .sb_req_valid   (sb_req_valid[7]),
    .sb_req_handle  (sb_req_handle[7]),
    .sb_req_beat    (sb_req_beat[7]),
    .sb_rd_valid    (sb_rd_valid[7]),
    .sb_rd_data     (sb_rd_data[7]),
    .axis_tvalid    (axis_tvalid[7]),
    .axis_tready    (axis_tready[7]),
    .axis_tdata     (axis_tdata[7]),
    .axis_tkeep     (axis_tkeep[7]),
    .axis_tlast     (axis_tlast[7]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (slice_scan[7]),
    .scan_out       (slice_scan[8])
  );

  // SCAN
  assign slice_scan[0] = scan_in[15:0];
  assign scan_out[15:0] = slice_scan[8];
  assign scan_out[18:16] = 3'b000;

  // LATENCY CHECKS
  // The count of a taken handle reaches its reference count within 10 cycles of the descriptor at
  // the port, here at T8.
  a_count_latency: assert property (@(posedge core_clk) disable iff (middle_rst_n !== 1'b1)
    $past(take_valid, 8) |-> (handle_counted[$past(take_handle, 8)] || handle_pending[$past(take_handle, 8)]));

  // A handle made free by a release, with no other handle pending, is returned within 6 cycles of
  // the release leaving the slice, here at R4.
  for (genvar s = 0; s < 8; s++) begin : g_free_check
    a_free_latency: assert property (@(posedge core_clk) disable iff (middle_rst_n !== 1'b1)
      ($past(slice_rel_valid[s], 4) && $past(handle_pending) == (128'd1 << $past(slice_rel_handle[s], 4)))
      |-> (free_valid && free_handle == $past(slice_rel_handle[s], 4)));
  end

endmodule
