// VCRC engine of the copy path: computes each copy's VCRC beat by beat and inserts it in the last beat.
module mcr_vcrc (
    input  logic         core_clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         advance,        // every stage moves on

    input  logic         in_valid,
    input  logic [511:0] in_data,
    input  logic         in_first,
    input  logic         in_last,
    input  logic [3:0]   in_words,       // 4-byte words before the VCRC in the last beat

    output logic         out_valid,
    output logic [511:0] out_data,
    output logic         out_last,
    output logic [63:0]  out_keep
);

    // CRC-16 0x100B, least significant bit first
    localparam logic [15:0] POLY = 16'hD008;
    localparam logic [15:0] INIT = 16'hFFFF;

    function automatic logic [15:0] bit_forward(input logic [15:0] state);
        return state[0] ? ((state >> 1) ^ POLY) : (state >> 1);
    endfunction

    function automatic logic [15:0] bit_backward(input logic [15:0] state);
        return {state[14:0] ^ (state[15] ? POLY[14:0] : 15'd0), state[15]};
    endfunction

    function automatic logic [15:0] bytes_forward(input logic [15:0] state, input int count);
        logic [15:0] result;
        result = state;
        for (int n = 0; n < 8 * count; n++) begin
            result = bit_forward(result);
        end
        return result;
    endfunction

    function automatic logic [15:0] bytes_backward(input logic [15:0] state, input int count);
        logic [15:0] result;
        result = state;
        for (int n = 0; n < 8 * count; n++) begin
            result = bit_backward(result);
        end
        return result;
    endfunction

    // Row i of a matrix selects the state bits whose XOR gives bit i.
    function automatic logic [15:0][15:0] forward_rows(input int count);
        logic [15:0][15:0] rows;
        logic [15:0]       column;
        for (int j = 0; j < 16; j++) begin
            column = bytes_forward(16'(1) << j, count);
            for (int i = 0; i < 16; i++) begin
                rows[i][j] = column[i];
            end
        end
        return rows;
    endfunction

    function automatic logic [15:0][15:0] backward_rows(input int count);
        logic [15:0][15:0] rows;
        logic [15:0]       column;
        for (int j = 0; j < 16; j++) begin
            column = bytes_backward(16'(1) << j, count);
            for (int i = 0; i < 16; i++) begin
                rows[i][j] = column[i];
            end
        end
        return rows;
    endfunction

    // Contribution of each data bit of a 64-byte beat to the state, starting from zero.
    function automatic logic [15:0][511:0] data_rows();
        logic [15:0][511:0] rows;
        logic [7:0][15:0]   columns;
        for (int k = 0; k < 8; k++) begin
            columns[k] = bytes_forward(16'(1) << k, 1);
        end
        for (int p = 63; p >= 0; p--) begin
            for (int k = 0; k < 8; k++) begin
                for (int i = 0; i < 16; i++) begin
                    rows[i][8*p+k] = columns[k][i];
                end
                columns[k] = bytes_forward(columns[k], 1);
            end
        end
        return rows;
    endfunction

    function automatic logic [15:0] apply_rows(input logic [15:0][15:0] rows, input logic [15:0] state);
        logic [15:0] result;
        for (int i = 0; i < 16; i++) begin
            result[i] = ^(rows[i] & state);
        end
        return result;
    endfunction

    localparam logic [15:0][511:0] DATA_ROWS = data_rows();
    localparam logic [15:0][15:0]  BEAT_ROWS = forward_rows(64);
    localparam logic [15:0]        FIRST_BASE = bytes_forward(INIT, 64);
    localparam logic [15:0][15:0]  BACK_4 = backward_rows(4);
    localparam logic [15:0][15:0]  BACK_8 = backward_rows(8);
    localparam logic [15:0][15:0]  BACK_16 = backward_rows(16);
    localparam logic [15:0][15:0]  BACK_32 = backward_rows(32);

    logic [511:0]     masked;
    logic [7:0][15:0] partial_next;
    logic             w_clk;
    logic             s_clk;
    logic             u_clk;

    logic             w_valid;
    logic [511:0]     w_data;
    logic [7:0][15:0] w_partial;
    logic             w_first;
    logic             w_last;
    logic [3:0]       w_words;

    logic [15:0]      beat_sum;
    logic [15:0]      state;
    logic             s_valid;
    logic [511:0]     s_data;
    logic             s_last;
    logic [3:0]       s_words;

    logic [15:0]      back_1;
    logic [15:0]      back_2;
    logic             u_valid;
    logic [511:0]     u_data;
    logic             u_last;
    logic [3:0]       u_words;
    logic [15:0]      u_crc;

    logic [15:0]      back_3;
    logic [15:0]      back_4;
    logic [15:0]      vcrc;

    // STAGE 1: DATA PARTIAL SUMS
    // The last beat is taken in full, with the bytes from the VCRC on set to zero.
    always_comb begin
        for (int q = 0; q < 16; q++) begin
            masked[32*q +: 32] = (!in_last || (4'(q) < in_words)) ? in_data[32*q +: 32] : 32'd0;
        end
        for (int c = 0; c < 8; c++) begin
            for (int i = 0; i < 16; i++) begin
                partial_next[c][i] = ^(masked[64*c +: 64] & DATA_ROWS[i][64*c +: 64]);
            end
        end
    end

    always_ff @(posedge core_clk) begin
        if (!rst_n) begin
            w_valid <= 1'b0;
        end else if (advance) begin
            w_valid <= in_valid;
        end
    end

    mcr_clock_gate u_w_gate (
        .clk         (core_clk),
        .enable      (advance && in_valid),
        .test_enable (scan_en),
        .gated_clk   (w_clk)
    );

    always_ff @(posedge w_clk) begin
        w_data <= in_data;
        w_partial <= partial_next;
        w_first <= in_first;
        w_last <= in_last;
        w_words <= in_words;
    end

    // STAGE 2: STATE
    // The state restarts on every first beat, so copies follow each other with no gap.
    always_comb begin
        beat_sum = '0;
        for (int c = 0; c < 8; c++) begin
            beat_sum = beat_sum ^ w_partial[c];
        end
    end

    always_ff @(posedge core_clk) begin
        if (!rst_n) begin
            s_valid <= 1'b0;
        end else if (advance) begin
            s_valid <= w_valid;
        end
    end

    mcr_clock_gate u_s_gate (
        .clk         (core_clk),
        .enable      (advance && w_valid),
        .test_enable (scan_en),
        .gated_clk   (s_clk)
    );

    always_ff @(posedge s_clk) begin
        s_data <= w_data;
        s_last <= w_last;
        s_words <= w_words;
        state <= (w_first ? FIRST_BASE : apply_rows(BEAT_ROWS, state)) ^ beat_sum;
    end

    // STAGE 3: ZERO BYTES BACK, 4 TO 16
    // The last beat ran the state over 64 - 4 * words zero bytes. The state is run backward over
    // them in four conditional steps, two here and two in the output stage.
    assign back_1 = s_words[0] ? apply_rows(BACK_4, state) : apply_rows(BACK_8, state);
    assign back_2 = s_words[1] ? back_1 : apply_rows(BACK_8, back_1);

    always_ff @(posedge core_clk) begin
        if (!rst_n) begin
            u_valid <= 1'b0;
        end else if (advance) begin
            u_valid <= s_valid;
        end
    end

    mcr_clock_gate u_u_gate (
        .clk         (core_clk),
        .enable      (advance && s_valid),
        .test_enable (scan_en),
        .gated_clk   (u_clk)
    );

    always_ff @(posedge u_clk) begin
        u_data <= s_data;
        u_last <= s_last;
        u_words <= s_words;
        u_crc <= back_2;
    end

    // OUTPUT: ZERO BYTES BACK, 16 AND 32, AND INSERTION
    assign back_3 = u_words[2] ? u_crc : apply_rows(BACK_16, u_crc);
    assign back_4 = u_words[3] ? back_3 : apply_rows(BACK_32, back_3);
    assign vcrc = back_4 ^ 16'hFFFF;

    assign out_valid = u_valid;
    assign out_last = u_last;

    always_comb begin
        out_data = u_data;
        for (int q = 0; q < 16; q++) begin
            if (u_last && (u_words == 4'(q))) begin
                out_data[32*q +: 16] = vcrc;
            end
        end
    end

    always_comb begin
        for (int p = 0; p < 64; p++) begin
            out_keep[p] = !u_last || (p <= 4 * int'(u_words) + 1);
        end
    end

endmodule
