// Copy path of a slice: launch, shared-buffer reads, landing, LRH and VCRC rewrite, and stream out.
module mcr_copy_path #(
    parameter int PKEY_ENTRIES = 32
) (
    input  logic         core_clk,
    input  logic         rst_n,
    input  logic         scan_en,

    // COPY STREAM
    input  logic         cf_valid,
    output logic         cf_ready,
    input  logic [6:0]   cf_handle,
    input  logic [12:0]  cf_length,
    input  logic [15:0]  cf_pkey,
    input  logic [15:0]  cf_dlid,
    input  logic [15:0]  cf_slid,
    input  logic [3:0]   cf_sl,
    input  logic         cf_full_only,
    input  logic         cf_uncorrectable,

    // TABLES
    input  logic         pk_wr_en,
    input  logic [5:0]   pk_wr_index,
    input  logic [16:0]  pk_wr_data,
    input  logic [5:0]   pk_rd_index,
    output logic [16:0]  pk_rd_data,
    input  logic [63:0]  sl2vl,

    // EVENTS
    output logic         ev_copy_sent,
    output logic         ev_pkey_drop,
    output logic         ev_ecc_drop,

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

    // RELEASES
    output logic         rel_valid,
    output logic [6:0]   rel_handle
);

    logic         cf_match;

    logic         req_take;
    logic         launch_valid;
    logic [6:0]   launch_handle;
    logic [6:0]   launch_last_beat;
    logic [3:0]   launch_last_words;
    logic [15:0]  launch_dlid;
    logic [15:0]  launch_slid;
    logic [3:0]   launch_sl;

    logic         fifo_full;
    logic         fifo_pop;
    logic [15:0]  copy_dlid;
    logic [15:0]  copy_slid;
    logic [3:0]   copy_sl;
    logic [3:0]   copy_last_words;

    logic         issue;
    logic         issue_first;
    logic         issue_last;
    logic [6:0]   issue_handle;

    logic         landed_valid;
    logic [6:0]   landed_handle;

    logic         advance;
    logic         head_pop;
    logic         head_pop_last;
    logic         head_valid;
    logic [511:0] head_data;
    logic         head_first;
    logic         head_last;
    logic [511:0] rewritten;
    logic [3:0]   rewritten_last_words;

    logic         crc_valid;
    logic [511:0] crc_data;
    logic         crc_last;
    logic [63:0]  crc_keep;

    // PARTITION TABLE
    mcr_pkey_table #(
        .PKEY_ENTRIES (PKEY_ENTRIES)
    ) u_pkey_table (
        .core_clk    (core_clk),
        .rst_n       (rst_n),
        .pk_wr_en    (pk_wr_en),
        .pk_wr_index (pk_wr_index),
        .pk_wr_data  (pk_wr_data),
        .pk_rd_index (pk_rd_index),
        .pk_rd_data  (pk_rd_data),
        .key         (cf_pkey),
        .match       (cf_match)
    );

    // LAUNCH
    mcr_launch u_launch (
        .core_clk          (core_clk),
        .rst_n             (rst_n),
        .cf_valid          (cf_valid),
        .cf_ready          (cf_ready),
        .cf_handle         (cf_handle),
        .cf_length         (cf_length),
        .cf_pkey_full      (cf_pkey[15]),
        .cf_dlid           (cf_dlid),
        .cf_slid           (cf_slid),
        .cf_sl             (cf_sl),
        .cf_full_only      (cf_full_only),
        .cf_uncorrectable  (cf_uncorrectable),
        .cf_match          (cf_match),
        .req_take          (req_take),
        .fifo_full         (fifo_full),
        .launch_valid      (launch_valid),
        .launch_handle     (launch_handle),
        .launch_last_beat  (launch_last_beat),
        .launch_last_words (launch_last_words),
        .launch_dlid       (launch_dlid),
        .launch_slid       (launch_slid),
        .launch_sl         (launch_sl),
        .landed_valid      (landed_valid),
        .landed_handle     (landed_handle),
        .rel_valid         (rel_valid),
        .rel_handle        (rel_handle),
        .ev_copy_sent      (ev_copy_sent),
        .ev_pkey_drop      (ev_pkey_drop),
        .ev_ecc_drop       (ev_ecc_drop)
    );

    // REWRITE FIELDS
    // One entry per launched copy, read while its beats leave the landing buffer.
    assign fifo_pop = head_pop_last;

    mcr_rewrite_fifo #(
        .WIDTH (40),
        .DEPTH (10)
    ) u_rewrite_fifo (
        .core_clk  (core_clk),
        .rst_n     (rst_n),
        .push      (launch_valid),
        .push_data ({launch_dlid, launch_slid, launch_sl, launch_last_words}),
        .full      (fifo_full),
        .pop       (fifo_pop),
        .head_data ({copy_dlid, copy_slid, copy_sl, copy_last_words})
    );

    // READ REQUESTS
    mcr_read_request u_read_request (
        .core_clk         (core_clk),
        .rst_n            (rst_n),
        .sb_ready         (sb_ready),
        .sb_credit        (sb_credit),
        .sb_req_valid     (sb_req_valid),
        .sb_req_handle    (sb_req_handle),
        .sb_req_beat      (sb_req_beat),
        .req_take         (req_take),
        .launch_valid     (launch_valid),
        .launch_handle    (launch_handle),
        .launch_last_beat (launch_last_beat),
        .issue            (issue),
        .issue_first      (issue_first),
        .issue_last       (issue_last),
        .issue_handle     (issue_handle),
        .entry_free       (head_pop)
    );

    // LANDING
    mcr_landing u_landing (
        .core_clk      (core_clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .sb_rd_valid   (sb_rd_valid),
        .sb_rd_data    (sb_rd_data),
        .issue         (issue),
        .issue_first   (issue_first),
        .issue_last    (issue_last),
        .issue_handle  (issue_handle),
        .landed_valid  (landed_valid),
        .landed_handle (landed_handle),
        .advance       (advance),
        .pop           (head_pop),
        .pop_last      (head_pop_last),
        .head_valid    (head_valid),
        .head_data     (head_data),
        .head_first    (head_first),
        .head_last     (head_last)
    );

    // LRH REWRITE
    mcr_lrh_rewrite u_lrh_rewrite (
        .core_clk        (core_clk),
        .load            (head_pop),
        .dlid            (copy_dlid),
        .slid            (copy_slid),
        .sl              (copy_sl),
        .last_words      (copy_last_words),
        .sl2vl           (sl2vl),
        .beat_in         (head_data),
        .first           (head_first),
        .beat_out        (rewritten),
        .beat_last_words (rewritten_last_words)
    );

    // VCRC
    mcr_vcrc u_vcrc (
        .core_clk  (core_clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .advance   (advance),
        .in_valid  (head_valid),
        .in_data   (rewritten),
        .in_first  (head_first),
        .in_last   (head_last),
        .in_words  (rewritten_last_words),
        .out_valid (crc_valid),
        .out_data  (crc_data),
        .out_last  (crc_last),
        .out_keep  (crc_keep)
    );

    // MAC STREAM
    mcr_axis_out u_axis_out (
        .core_clk    (core_clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .advance     (advance),
        .in_valid    (crc_valid),
        .in_data     (crc_data),
        .in_last     (crc_last),
        .in_keep     (crc_keep),
        .axis_tvalid (axis_tvalid),
        .axis_tready (axis_tready),
        .axis_tdata  (axis_tdata),
        .axis_tkeep  (axis_tkeep),
        .axis_tlast  (axis_tlast)
    );

endmodule
