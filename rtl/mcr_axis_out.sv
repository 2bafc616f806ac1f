// AXI4-Stream output of the copy path through a two-entry skid buffer.
module mcr_axis_out (
    input  logic         core_clk,
    input  logic         rst_n,
    input  logic         scan_en,

    // PIPELINE SIDE
    output logic         advance,        // a beat may be pushed in this cycle
    input  logic         in_valid,
    input  logic [511:0] in_data,
    input  logic         in_last,
    input  logic [63:0]  in_keep,

    // MAC SIDE
    output logic         axis_tvalid,
    input  logic         axis_tready,
    output logic [511:0] axis_tdata,
    output logic [63:0]  axis_tkeep,
    output logic         axis_tlast
);

    logic         push;
    logic         out_load;
    logic         skid_valid;
    logic [511:0] skid_data;
    logic         skid_last;
    logic [63:0]  skid_keep;
    logic         skid_clk;
    logic         out_clk;

    // The pipeline stops one cycle after axis_tready falls, and the beat of that cycle waits in
    // the skid entry, so advance comes from a flop.
    assign advance = !skid_valid;
    assign push = advance && in_valid;
    assign out_load = !axis_tvalid || axis_tready;

    // SKID ENTRY
    always_ff @(posedge core_clk) begin
        if (!rst_n) begin
            skid_valid <= 1'b0;
        end else if (skid_valid) begin
            skid_valid <= !out_load;
        end else begin
            skid_valid <= push && !out_load;
        end
    end

    mcr_clock_gate u_skid_gate (
        .clk         (core_clk),
        .enable      (push && !out_load),
        .test_enable (scan_en),
        .gated_clk   (skid_clk)
    );

    always_ff @(posedge skid_clk) begin
        skid_data <= in_data;
        skid_last <= in_last;
        skid_keep <= in_keep;
    end

    // OUTPUT REGISTER
    always_ff @(posedge core_clk) begin
        if (!rst_n) begin
            axis_tvalid <= 1'b0;
        end else if (out_load) begin
            axis_tvalid <= skid_valid || push;
        end
    end

    always_ff @(posedge core_clk) begin
        if (!rst_n) begin
            axis_tlast <= 1'b0;
            axis_tkeep <= '1;
        end else if (out_load && (skid_valid || push)) begin
            axis_tlast <= skid_valid ? skid_last : in_last;
            axis_tkeep <= skid_valid ? skid_keep : in_keep;
        end
    end

    mcr_clock_gate u_out_gate (
        .clk         (core_clk),
        .enable      (out_load && (skid_valid || push)),
        .test_enable (scan_en),
        .gated_clk   (out_clk)
    );

    always_ff @(posedge out_clk) begin
        axis_tdata <= skid_valid ? skid_data : in_data;
    end

    // ASSERTIONS
    a_hold: assert property (@(posedge core_clk) disable iff (!rst_n)
        axis_tvalid && !axis_tready |=> axis_tvalid && $stable(axis_tdata) && $stable(axis_tlast) && $stable(axis_tkeep));

endmodule
