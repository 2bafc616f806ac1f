// Shared-buffer read requests of the copy path, one beat per credit and per free landing entry.
module mcr_read_request (
    input  logic       core_clk,
    input  logic       rst_n,

    // SHARED BUFFER
    output logic       sb_ready,
    input  logic       sb_credit,
    output logic       sb_req_valid,
    output logic [6:0] sb_req_handle,
    output logic [6:0] sb_req_beat,

    // LAUNCH
    output logic       req_take,
    input  logic       launch_valid,
    input  logic [6:0] launch_handle,
    input  logic [6:0] launch_last_beat,

    // LANDING
    output logic       issue,
    output logic       issue_first,
    output logic       issue_last,
    output logic [6:0] issue_handle,
    input  logic       entry_free
);

    localparam int LANDING_ENTRIES = 10;

    logic       credit_in;
    logic [5:0] credit_count;
    logic [3:0] reserved;          // landing entries held by reads in flight or unread beats
    logic       credit_ok;
    logic       space_ok;

    logic       copy_valid;
    logic [6:0] copy_handle;
    logic [6:0] copy_beat;
    logic [6:0] copy_last_beat;
    logic       copy_at_last;

    // SHARED-BUFFER EDGE
    // A credit counts only when sb_ready was high in its cycle, because the buffer gives none otherwise.
    always_ff @(posedge core_clk) begin
        if (!rst_n) begin
            sb_ready <= 1'b0;
            credit_in <= 1'b0;
        end else begin
            sb_ready <= 1'b1;
            credit_in <= sb_credit && sb_ready;
        end
    end

    // ISSUE
    assign credit_ok = (credit_count != 6'd0) || credit_in;
    assign space_ok = reserved < 4'(LANDING_ENTRIES);
    assign issue = copy_valid && credit_ok && space_ok;
    assign req_take = !copy_valid || (issue && copy_at_last);

    assign issue_first = copy_beat == 7'd0;
    assign issue_last = copy_at_last;
    assign issue_handle = copy_handle;

    // CURRENT COPY
    always_ff @(posedge core_clk) begin
        if (!rst_n) begin
            copy_valid <= 1'b0;
        end else if (launch_valid) begin
            copy_valid <= 1'b1;
        end else if (issue && copy_at_last) begin
            copy_valid <= 1'b0;
        end
    end

    always_ff @(posedge core_clk) begin
        if (launch_valid) begin
            copy_handle <= launch_handle;
            copy_beat <= 7'd0;
            copy_last_beat <= launch_last_beat;
            copy_at_last <= launch_last_beat == 7'd0;
        end else if (issue) begin
            copy_beat <= copy_beat + 7'd1;
            copy_at_last <= (copy_beat + 7'd1) == copy_last_beat;
        end
    end

    // COUNTERS
    always_ff @(posedge core_clk) begin
        if (!rst_n) begin
            credit_count <= '0;
            reserved <= '0;
        end else begin
            credit_count <= credit_count + 6'(credit_in) - 6'(issue);
            reserved <= reserved + 4'(issue) - 4'(entry_free);
        end
    end

    // REQUEST REGISTER
    always_ff @(posedge core_clk) begin
        if (!rst_n) begin
            sb_req_valid <= 1'b0;
            sb_req_handle <= '0;
            sb_req_beat <= '0;
        end else begin
            sb_req_valid <= issue;
            if (issue) begin
                sb_req_handle <= copy_handle;
                sb_req_beat <= copy_beat;
            end
        end
    end

    // ASSERTIONS
    a_launch_taken: assert property (@(posedge core_clk) disable iff (!rst_n)
        launch_valid |-> req_take);
    a_reserved_bound: assert property (@(posedge core_clk) disable iff (!rst_n)
        reserved <= 4'(LANDING_ENTRIES));
    a_reserved_free: assert property (@(posedge core_clk) disable iff (!rst_n)
        entry_free |-> (reserved != 4'd0));
    a_credit_wrap: assert property (@(posedge core_clk) disable iff (!rst_n)
        !((credit_count == 6'h3F) && credit_in && !issue));

endmodule
