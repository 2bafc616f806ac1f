// LRH rewrite of a copy's first beat: VL, SL, DLID and SLID.
module mcr_lrh_rewrite (
    input  logic         core_clk,

    // FIELDS OF THE COPY AT THE LANDING HEAD
    input  logic         load,           // a beat moves into the landing head register
    input  logic [15:0]  dlid,
    input  logic [15:0]  slid,
    input  logic [3:0]   sl,
    input  logic [3:0]   last_words,
    input  logic [63:0]  sl2vl,          // VL of SL s at [4*s+3:4*s]

    // BEAT
    input  logic [511:0] beat_in,
    input  logic         first,
    output logic [511:0] beat_out,
    output logic [3:0]   beat_last_words
);

    logic [15:0] copy_dlid;
    logic [15:0] copy_slid;
    logic [3:0]  copy_sl;
    logic [3:0]  copy_vl;

    // FIELD REGISTER
    // The fields move with the beat into the landing head, and the VL is looked up on the way.
    always_ff @(posedge core_clk) begin
        if (load) begin
            copy_dlid <= dlid;
            copy_slid <= slid;
            copy_sl <= sl;
            copy_vl <= sl2vl[4*sl +: 4];
            beat_last_words <= last_words;
        end
    end

    // LRH BYTES 0 TO 7
    // Bytes 4 and 5 (packet length) and the low nibbles of bytes 0 and 1 pass unchanged.
    always_comb begin
        beat_out = beat_in;
        if (first) begin
            beat_out[7:4] = copy_vl;
            beat_out[15:12] = copy_sl;
            beat_out[23:16] = copy_dlid[15:8];
            beat_out[31:24] = copy_dlid[7:0];
            beat_out[55:48] = copy_slid[15:8];
            beat_out[63:56] = copy_slid[7:0];
        end
    end

endmodule
