// Free-pending set of the handles and round-robin return of one handle per cycle.
module mcr_free_return (
  input  logic         core_clk,
  input  logic         rst_n,

  input  logic [127:0] zero_found,

  output logic         free_valid,
  output logic [6:0]   free_handle,

  // one cycle after free_valid, to clear the busy bit
  output logic         clear_valid,
  output logic [6:0]   clear_handle,

  output logic [127:0] pending
);

  // Bit h of the result is set when any bit at or below h is set, in seven levels.
  function automatic logic [127:0] or_at_or_below(input logic [127:0] bits);
    logic [127:0] spread;
    spread = bits;
    for (int step = 1; step < 128; step = step * 2) begin
      spread = spread | (spread << step);
    end
    return spread;
  endfunction

  // Number of the single set bit of a one-hot vector.
  function automatic logic [6:0] encode(input logic [127:0] one_hot);
    logic [6:0] number;
    number = '0;
    for (int h = 0; h < 128; h++) begin
      number = number | (7'(h) & {7{one_hot[h]}});
    end
    return number;
  endfunction

  // ROUND-ROBIN SEARCH
  // The search starts at the handle after the last one returned, so no handle waits more than 128
  // cycles. The lowest pending handle after it wins, else the lowest of all. Both searches are
  // encoded in full and only their numbers are selected, to keep the wide select off the encoder.
  // The handles after the one chosen are those with a searched handle below them, so the mask for
  // the next search is a by-product of this one.
  logic [127:0] after_last;            // handles after the last one returned
  logic [127:0] upper_pending;
  logic [127:0] upper_spread;
  logic [127:0] lowest_spread;
  logic [127:0] upper_chosen;
  logic [127:0] lowest_chosen;
  logic         upper_found;
  logic [127:0] searched_spread;
  logic [127:0] chosen;
  logic [6:0]   chosen_handle;

  assign upper_pending = pending & after_last;
  assign upper_spread = or_at_or_below(upper_pending);
  assign lowest_spread = or_at_or_below(pending);
  assign upper_chosen = upper_pending & ~(upper_spread << 1);
  assign lowest_chosen = pending & ~(lowest_spread << 1);
  assign upper_found = upper_spread[127];
  assign searched_spread = upper_found ? upper_spread : lowest_spread;
  assign chosen = upper_found ? upper_chosen : lowest_chosen;
  assign chosen_handle = upper_found ? encode(upper_chosen) : encode(lowest_chosen);

  // PENDING SET AND OUTPUT REGISTER
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      pending <= '0;
      after_last <= '1;
      free_valid <= 1'b0;
      free_handle <= '0;
      clear_valid <= 1'b0;
      clear_handle <= '0;
    end else begin
      pending <= (pending & ~chosen) | zero_found;
      free_valid <= lowest_spread[127];
      free_handle <= chosen_handle;
      clear_valid <= free_valid;
      clear_handle <= free_handle;
      if (lowest_spread[127]) begin
        after_last <= searched_spread << 1;
      end
    end
  end

  // CHECKS
  // a handle is found free only once per descriptor
  a_found_once: assert property (@(posedge core_clk) disable iff (rst_n !== 1'b1)
    (zero_found & pending) == '0);

endmodule
