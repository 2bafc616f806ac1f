// Rewrite fields of the launched copies, kept in launch order beside their data.
module mcr_rewrite_fifo #(
    parameter int WIDTH = 40,
    parameter int DEPTH = 10
) (
    input  logic             core_clk,
    input  logic             rst_n,

    input  logic             push,
    input  logic [WIDTH-1:0] push_data,
    output logic             full,

    input  logic             pop,
    output logic [WIDTH-1:0] head_data
);

    function automatic int bits_for(input int value);
        int bits;
        bits = 1;
        while ((1 << bits) <= value) begin
            bits++;
        end
        return bits;
    endfunction

    localparam int COUNT_BITS = bits_for(DEPTH);

    logic [DEPTH-1:0]      write_pointer;
    logic [DEPTH-1:0]      read_pointer;
    logic [COUNT_BITS-1:0] count;
    logic [WIDTH-1:0]      entry [DEPTH];

    // POINTERS
    always_ff @(posedge core_clk) begin
        if (!rst_n) begin
            write_pointer <= DEPTH'(1);
            read_pointer <= DEPTH'(1);
            count <= '0;
            full <= 1'b0;
        end else begin
            if (push) begin
                write_pointer <= {write_pointer[DEPTH-2:0], write_pointer[DEPTH-1]};
            end
            if (pop) begin
                read_pointer <= {read_pointer[DEPTH-2:0], read_pointer[DEPTH-1]};
            end
            count <= count + COUNT_BITS'(push) - COUNT_BITS'(pop);
            full <= (count + COUNT_BITS'(push) - COUNT_BITS'(pop)) == COUNT_BITS'(DEPTH);
        end
    end

    // ENTRIES
    always_ff @(posedge core_clk) begin
        for (int i = 0; i < DEPTH; i++) begin
            if (push && write_pointer[i]) begin
                entry[i] <= push_data;
            end
        end
    end

    always_comb begin
        head_data = '0;
        for (int i = 0; i < DEPTH; i++) begin
            head_data = head_data | (entry[i] & {WIDTH{read_pointer[i]}});
        end
    end

    // ASSERTIONS
    a_no_overflow: assert property (@(posedge core_clk) disable iff (!rst_n)
        push |-> !full);
    a_no_underflow: assert property (@(posedge core_clk) disable iff (!rst_n)
        pop |-> count != '0);

endmodule
