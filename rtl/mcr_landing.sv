// Landing buffer of the copy path: ten clock-gated beat entries filled in request order.
module mcr_landing (
    input  logic         core_clk,
    input  logic         rst_n,
    input  logic         scan_en,

    // SHARED BUFFER
    input  logic         sb_rd_valid,
    input  logic [511:0] sb_rd_data,

    // READ REQUESTS
    input  logic         issue,
    input  logic         issue_first,
    input  logic         issue_last,
    input  logic [6:0]   issue_handle,

    // RELEASE
    output logic         landed_valid,
    output logic [6:0]   landed_handle,

    // HEAD BEAT
    input  logic         advance,
    output logic         pop,
    output logic         pop_last,
    output logic         head_valid,
    output logic [511:0] head_data,
    output logic         head_first,
    output logic         head_last
);

    localparam int ENTRIES = 10;

    logic               rd_valid;
    logic [511:0]       rd_data;

    logic [ENTRIES-1:0] issue_pointer;
    logic [ENTRIES-1:0] write_pointer;
    logic [ENTRIES-1:0] read_pointer;
    logic [ENTRIES-1:0] read_select;     // copy of read_pointer for the 512-bit read multiplexer
    logic [3:0]         filled;

    logic [ENTRIES-1:0] tag_first;
    logic [ENTRIES-1:0] tag_last;
    logic [6:0]         tag_handle [ENTRIES];

    logic [ENTRIES-1:0] write_enable;
    logic [511:0]       entry_data [ENTRIES];

    logic [511:0]       read_data;
    logic               read_first;
    logic               read_last;
    logic               head_clk;

    // SLICE EDGE REGISTER
    always_ff @(posedge core_clk) begin
        if (!rst_n) begin
            rd_valid <= 1'b0;
        end else begin
            rd_valid <= sb_rd_valid;
        end
    end

    always_ff @(posedge core_clk) begin
        rd_data <= sb_rd_data;
    end

    // POINTERS
    // Reads return in request order, so the n-th request issued lands in the n-th entry.
    always_ff @(posedge core_clk) begin
        if (!rst_n) begin
            issue_pointer <= ENTRIES'(1);
            write_pointer <= ENTRIES'(1);
            read_pointer <= ENTRIES'(1);
            read_select <= ENTRIES'(1);
            filled <= '0;
        end else begin
            if (issue) begin
                issue_pointer <= {issue_pointer[ENTRIES-2:0], issue_pointer[ENTRIES-1]};
            end
            if (rd_valid) begin
                write_pointer <= {write_pointer[ENTRIES-2:0], write_pointer[ENTRIES-1]};
            end
            if (pop) begin
                read_pointer <= {read_pointer[ENTRIES-2:0], read_pointer[ENTRIES-1]};
                read_select <= {read_select[ENTRIES-2:0], read_select[ENTRIES-1]};
            end
            filled <= filled + 4'(rd_valid) - 4'(pop);
        end
    end

    // BEAT TAGS
    always_ff @(posedge core_clk) begin
        for (int i = 0; i < ENTRIES; i++) begin
            if (issue && issue_pointer[i]) begin
                tag_first[i] <= issue_first;
                tag_last[i] <= issue_last;
                tag_handle[i] <= issue_handle;
            end
        end
    end

    // ENTRIES
    assign write_enable = {ENTRIES{rd_valid}} & write_pointer;

    for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
        logic         entry_clk;
        logic [511:0] stored;

        mcr_clock_gate u_gate (
            .clk         (core_clk),
            .enable      (write_enable[i]),
            .test_enable (scan_en),
            .gated_clk   (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            stored <= rd_data;
        end

        assign entry_data[i] = stored;
    end

    // LANDED RELEASE
    always_comb begin
        landed_valid = 1'b0;
        landed_handle = '0;
        for (int i = 0; i < ENTRIES; i++) begin
            landed_valid = landed_valid | (rd_valid & write_pointer[i] & tag_last[i]);
            landed_handle = landed_handle | (tag_handle[i] & {7{write_pointer[i]}});
        end
    end

    // HEAD REGISTER
    // An entry is freed when its beat moves into the head register.
    always_comb begin
        read_data = '0;
        read_first = 1'b0;
        read_last = 1'b0;
        for (int i = 0; i < ENTRIES; i++) begin
            read_data = read_data | (entry_data[i] & {512{read_select[i]}});
            read_first = read_first | (tag_first[i] & read_pointer[i]);
            read_last = read_last | (tag_last[i] & read_pointer[i]);
        end
    end

    assign pop = advance && (filled != 4'd0);
    assign pop_last = pop && read_last;

    always_ff @(posedge core_clk) begin
        if (!rst_n) begin
            head_valid <= 1'b0;
        end else if (advance) begin
            head_valid <= filled != 4'd0;
        end
    end

    mcr_clock_gate u_head_gate (
        .clk         (core_clk),
        .enable      (pop),
        .test_enable (scan_en),
        .gated_clk   (head_clk)
    );

    always_ff @(posedge head_clk) begin
        head_data <= read_data;
        head_first <= read_first;
        head_last <= read_last;
    end

    // ASSERTIONS
    a_no_overflow: assert property (@(posedge core_clk) disable iff (!rst_n)
        rd_valid |-> filled < 4'(ENTRIES));
    a_pointers_onehot: assert property (@(posedge core_clk) disable iff (!rst_n)
        $onehot(issue_pointer) && $onehot(write_pointer) && $onehot(read_pointer) && (read_select == read_pointer));

endmodule
