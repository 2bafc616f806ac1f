// Launch decision of the copy path: each copy is sent to the read requests or dropped and released.
module mcr_launch (
    input  logic        core_clk,
    input  logic        rst_n,

    // COPY STREAM
    input  logic        cf_valid,
    output logic        cf_ready,
    input  logic [6:0]  cf_handle,
    input  logic [12:0] cf_length,
    input  logic        cf_pkey_full,       // P_Key bit 15
    input  logic [15:0] cf_dlid,
    input  logic [15:0] cf_slid,
    input  logic [3:0]  cf_sl,
    input  logic        cf_full_only,
    input  logic        cf_uncorrectable,
    input  logic        cf_match,           // partition match of cf_pkey

    // SENT COPY
    input  logic        req_take,
    input  logic        fifo_full,
    output logic        launch_valid,
    output logic [6:0]  launch_handle,
    output logic [6:0]  launch_last_beat,
    output logic [3:0]  launch_last_words,
    output logic [15:0] launch_dlid,
    output logic [15:0] launch_slid,
    output logic [3:0]  launch_sl,

    // RELEASES
    input  logic        landed_valid,
    input  logic [6:0]  landed_handle,
    output logic        rel_valid,
    output logic [6:0]  rel_handle,

    // EVENTS
    output logic        ev_copy_sent,
    output logic        ev_pkey_drop,
    output logic        ev_ecc_drop
);

    logic        accept;
    logic        head_load;
    logic        retire;
    logic        pass;
    logic        send;
    logic        drop;

    logic        spare_valid;
    logic [6:0]  spare_handle;
    logic [12:2] spare_length;
    logic        spare_pkey_full;
    logic [15:0] spare_dlid;
    logic [15:0] spare_slid;
    logic [3:0]  spare_sl;
    logic        spare_full_only;
    logic        spare_uncorrectable;
    logic        spare_match;

    // Launch decision input register. The match, the P_Key's full-member bit and the copy's
    // full-only bit all stay here, because the B0 drop term is built on them from spare gates.
    // Nothing in A0 reads the two bits, so they carry keep, or synthesis removes them and the
    // registers that feed them.
    logic        head_valid;
    logic [6:0]  head_handle;
    logic [12:2] head_length;
    /* verilator lint_off UNUSEDSIGNAL */
    (* keep *) logic head_pkey_full;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [15:0] head_dlid;
    logic [15:0] head_slid;
    logic [3:0]  head_sl;
    /* verilator lint_off UNUSEDSIGNAL */
    (* keep *) logic head_full_only;
    /* verilator lint_on UNUSEDSIGNAL */
    logic        head_uncorrectable;
    logic        head_match;

    // Releases of dropped copies wait here while landed releases take the output. While drops wait, a
    // landed release comes from a copy sent before them, of which the rewrite FIFO holds at most ten,
    // or from one sent since, in a launch cycle that dropped nothing. So at most eleven ever wait.
    localparam int DROP_ENTRIES = 11;

    logic [3:0]              drop_count;
    logic [DROP_ENTRIES-1:0] drop_write;
    logic [DROP_ENTRIES-1:0] drop_read;
    logic [6:0]              drop_handle [DROP_ENTRIES];
    logic [6:0]              drop_head;
    logic                    drop_out;

    // INPUT BUFFER
    // The spare entry takes a copy offered while the head waits, so cf_ready comes from a flop.
    assign cf_ready = !spare_valid;
    assign accept = cf_valid && !spare_valid;
    assign head_load = !head_valid || retire;

    always_ff @(posedge core_clk) begin
        if (!rst_n) begin
            spare_valid <= 1'b0;
        end else if (spare_valid) begin
            spare_valid <= !head_load;
        end else begin
            spare_valid <= accept && !head_load;
        end
    end

    always_ff @(posedge core_clk) begin
        if (accept && !head_load) begin
            spare_handle <= cf_handle;
            spare_length <= cf_length[12:2];
            spare_pkey_full <= cf_pkey_full;
            spare_dlid <= cf_dlid;
            spare_slid <= cf_slid;
            spare_sl <= cf_sl;
            spare_full_only <= cf_full_only;
            spare_uncorrectable <= cf_uncorrectable;
            spare_match <= cf_match;
        end
    end

    always_ff @(posedge core_clk) begin
        if (!rst_n) begin
            head_valid <= 1'b0;
        end else if (head_load) begin
            head_valid <= spare_valid || accept;
        end
    end

    always_ff @(posedge core_clk) begin
        if (head_load) begin
            if (spare_valid) begin
                head_handle <= spare_handle;
                head_length <= spare_length;
                head_pkey_full <= spare_pkey_full;
                head_dlid <= spare_dlid;
                head_slid <= spare_slid;
                head_sl <= spare_sl;
                head_full_only <= spare_full_only;
                head_uncorrectable <= spare_uncorrectable;
                head_match <= spare_match;
            end else begin
                head_handle <= cf_handle;
                head_length <= cf_length[12:2];
                head_pkey_full <= cf_pkey_full;
                head_dlid <= cf_dlid;
                head_slid <= cf_slid;
                head_sl <= cf_sl;
                head_full_only <= cf_full_only;
                head_uncorrectable <= cf_uncorrectable;
                head_match <= cf_match;
            end
        end
    end

    // DECISION
    // Revision A0 ignores the full-only bit.
    assign pass = head_match && !head_uncorrectable;
    assign send = head_valid && pass && req_take && !fifo_full;
    assign drop = head_valid && !pass;
    assign retire = send || drop;

    // SENT COPY
    assign launch_valid = send;
    assign launch_handle = head_handle;
    assign launch_last_beat = head_length[12:6];
    assign launch_last_words = head_length[5:2];
    assign launch_dlid = head_dlid;
    assign launch_slid = head_slid;
    assign launch_sl = head_sl;

    // RELEASES
    // A landed release takes the output first.
    assign drop_out = (drop_count != 4'd0) && !landed_valid;

    always_ff @(posedge core_clk) begin
        if (!rst_n) begin
            drop_count <= '0;
            drop_write <= DROP_ENTRIES'(1);
            drop_read <= DROP_ENTRIES'(1);
        end else begin
            drop_count <= drop_count + 4'(drop) - 4'(drop_out);
            if (drop) begin
                drop_write <= {drop_write[DROP_ENTRIES-2:0], drop_write[DROP_ENTRIES-1]};
            end
            if (drop_out) begin
                drop_read <= {drop_read[DROP_ENTRIES-2:0], drop_read[DROP_ENTRIES-1]};
            end
        end
    end

    always_ff @(posedge core_clk) begin
        for (int i = 0; i < DROP_ENTRIES; i++) begin
            if (drop && drop_write[i]) begin
                drop_handle[i] <= head_handle;
            end
        end
    end

    always_comb begin
        drop_head = '0;
        for (int i = 0; i < DROP_ENTRIES; i++) begin
            drop_head = drop_head | (drop_handle[i] & {7{drop_read[i]}});
        end
    end

    always_ff @(posedge core_clk) begin
        if (!rst_n) begin
            rel_valid <= 1'b0;
            rel_handle <= '0;
        end else begin
            rel_valid <= landed_valid || (drop_count != 4'd0);
            rel_handle <= landed_valid ? landed_handle : drop_head;
        end
    end

    // EVENTS
    always_ff @(posedge core_clk) begin
        if (!rst_n) begin
            ev_copy_sent <= 1'b0;
            ev_pkey_drop <= 1'b0;
            ev_ecc_drop <= 1'b0;
        end else begin
            ev_copy_sent <= send;
            ev_pkey_drop <= drop && !head_uncorrectable;
            ev_ecc_drop <= drop && head_uncorrectable;
        end
    end

    // ASSERTIONS
    a_drop_room: assert property (@(posedge core_clk) disable iff (!rst_n)
        drop |-> drop_count < 4'(DROP_ENTRIES) || drop_out);
    a_drop_pointers: assert property (@(posedge core_clk) disable iff (!rst_n)
        $onehot(drop_write) && $onehot(drop_read));
    a_length_rule: assert property (@(posedge core_clk) disable iff (!rst_n)
        cf_valid |-> cf_length[1:0] == 2'b10);
    a_send_taken: assert property (@(posedge core_clk) disable iff (!rst_n)
        send |-> req_take && !fifo_full);

endmodule
