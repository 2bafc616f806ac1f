// Partition table of the slice, held in flops, with the P_Key match for one key.
module mcr_pkey_table #(
    parameter int PKEY_ENTRIES = 32
) (
    input  logic        core_clk,
    input  logic        rst_n,

    // REGISTER ACCESS
    input  logic        pk_wr_en,
    input  logic [5:0]  pk_wr_index,
    input  logic [16:0] pk_wr_data,   // {valid, key}
    input  logic [5:0]  pk_rd_index,
    output logic [16:0] pk_rd_data,

    // MATCH
    input  logic [15:0] key,
    output logic        match
);

    logic [PKEY_ENTRIES-1:0]       entry_valid;
    logic [PKEY_ENTRIES-1:0][15:0] entry_key;
    logic [PKEY_ENTRIES-1:0]       entry_hit;

    // ENTRIES
    always_ff @(posedge core_clk) begin
        if (!rst_n) begin
            entry_valid <= '0;
            entry_key <= '0;
        end else begin
            for (int i = 0; i < PKEY_ENTRIES; i++) begin
                if (pk_wr_en && (pk_wr_index == 6'(i))) begin
                    entry_valid[i] <= pk_wr_data[16];
                    entry_key[i] <= pk_wr_data[15:0];
                end
            end
        end
    end

    // READBACK
    always_comb begin
        pk_rd_data = '0;
        for (int i = 0; i < PKEY_ENTRIES; i++) begin
            if (pk_rd_index == 6'(i)) begin
                pk_rd_data = {entry_valid[i], entry_key[i]};
            end
        end
    end

    // MATCH
    // A key matches an entry on its 15 low bits when at least one of the two is a full member.
    always_comb begin
        for (int i = 0; i < PKEY_ENTRIES; i++) begin
            entry_hit[i] = entry_valid[i] && (entry_key[i][14:0] == key[14:0]) && (entry_key[i][15] || key[15]);
        end
    end

    assign match = (|entry_hit) && (key[14:0] != 15'd0);

endmodule
