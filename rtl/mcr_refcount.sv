// Reference counts of the 128 buffer handles, with their counted flags and busy bits.
module mcr_refcount (
  input  logic                core_clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // T0: descriptor in the input register, and whether it takes its handle
  input  logic                take_offered,    // before the busy check
  input  logic                take_valid,
  input  logic [6:0]          take_handle,
  input  logic                take_bad_length,

  // T6: the slices' copy counts
  input  logic [7:0]          cnt_valid,
  input  logic [7:0][9:0]     cnt_count,

  // R2: the slices' releases, each handle as one-hot halves
  input  logic [7:0][7:0]     rel_low,         // handle[2:0]
  input  logic [7:0][15:0]    rel_high,        // handle[6:3], all low without a release

  // the cycle after free_valid returned the handle
  input  logic                clear_valid,
  input  logic [6:0]          clear_handle,

  output logic [127:0]        zero_found,      // handle free from the next cycle on
  output logic [127:0][13:0]  handle_count,
  output logic [127:0]        handle_counted,
  output logic [127:0]        handle_busy
);

  // T1 TO T6: HANDLE DELAY LINE
  // The slices answer in lock step, so the handle of each count is known here without a tag. The
  // valid bit of T6 is the decoded select below.
  logic [5:1]      line_valid;
  logic [6:1]      line_bad_length;
  logic [6:1][6:0] line_handle;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      line_valid <= '0;
    end else begin
      line_valid <= {line_valid[4:1], take_valid};
    end
  end

  always_ff @(posedge core_clk) begin
    line_bad_length <= {line_bad_length[5:1], take_bad_length};
    line_handle <= {line_handle[5:1], take_handle};
  end

  // T7: SUM OF EIGHT COUNTS
  // A bad-length descriptor was not broadcast, so every slice count is invalid and the sum is 0.
  logic [7:0][9:0] valid_count;
  logic [12:0]     slice_sum;

  always_comb begin
    slice_sum = '0;
    for (int s = 0; s < 8; s++) begin
      valid_count[s] = cnt_count[s] & {10{cnt_valid[s]}};
      slice_sum = slice_sum + 13'(valid_count[s]);
    end
  end

  // T7: COUNT OF THE COUNTED HANDLE, READ ONE CYCLE AHEAD
  // One adder serves the handle that is counted. Its count is read at T6, less the releases that
  // reach it in the same cycle. No other update can touch it then, because a busy handle is never
  // taken twice and is counted only once. The handle is decoded at T5 to keep the decode off the
  // read.
  logic [127:0] line_select;
  logic [13:0]  line_count;
  logic [3:0]   line_releases;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      line_select <= '0;
    end else begin
      for (int h = 0; h < 128; h++) begin
        line_select[h] <= line_valid[5] && line_handle[5] == 7'(h);
      end
    end
  end

  always_comb begin
    line_count = '0;
    for (int h = 0; h < 128; h++) begin
      line_count = line_count | (handle_count[h] & {14{line_select[h]}});
    end
    line_releases = '0;
    for (int s = 0; s < 8; s++) begin
      line_releases = line_releases + 4'(rel_low[s][line_handle[6][2:0]] && rel_high[s][line_handle[6][6:3]]);
    end
  end

  logic [127:0] sum_select;
  logic [6:0]   sum_handle;
  logic [12:0]  sum_count;
  logic [13:0]  sum_before;            // count after the releases of T6

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      sum_select <= '0;
    end else begin
      sum_select <= line_select;
    end
  end

  always_ff @(posedge core_clk) begin
    sum_handle <= line_handle[6];
    sum_count <= slice_sum;
    sum_before <= line_count - 14'(line_releases);
  end

  // T8: COUNT OF THE COUNTED HANDLE
  // The low four bits take the sum and the releases of T7 (at most eight), and their carry of -1,
  // 0 or +1 selects one of three upper sums that start at the registers, so no carry runs along
  // the whole word after the releases are known.
  logic [3:0]      sum_releases;
  logic [5:0]      sum_low;            // signed, -8 to 30
  logic [9:0]      upper_sum;
  logic [9:0]      upper_less;
  logic [9:0]      upper_more;
  logic [13:0]     sum_next;
  logic            sum_zero;

  always_comb begin
    sum_releases = '0;
    for (int s = 0; s < 8; s++) begin
      sum_releases = sum_releases + 4'(rel_low[s][sum_handle[2:0]] && rel_high[s][sum_handle[6:3]]);
    end
  end

  assign sum_low = 6'(sum_before[3:0]) + 6'(sum_count[3:0]) - 6'(sum_releases);
  assign upper_sum = sum_before[13:4] + 10'(sum_count[12:4]);
  assign upper_less = sum_before[13:4] + 10'(sum_count[12:4]) - 10'd1;
  assign upper_more = sum_before[13:4] + 10'(sum_count[12:4]) + 10'd1;

  always_comb begin
    case (sum_low[5:4])
      2'b11:   sum_next = {upper_less, sum_low[3:0]};
      2'b01:   sum_next = {upper_more, sum_low[3:0]};
      default: sum_next = {upper_sum, sum_low[3:0]};
    endcase
  end

  assign sum_zero = sum_next == '0;

  // T8 / R3: COUNT UPDATE
  // Each release handle arrives decoded to one-hot, and every handle subtracts its matches, so all
  // eight releases of one handle in a cycle are absorbed together. Zero is found by comparing the
  // count before the subtraction with the number of releases. A handle whose count reaches zero
  // goes to the free-pending set and leaves its count clean. A descriptor takes a handle that is
  // not busy, so each handle makes the busy check on its own bit instead of waiting for the
  // selected bit.
  logic [127:0][7:0]  release_hit;
  logic [127:0][3:0]  release_total;
  logic [127:0]       released;
  logic [127:0][13:0] count_next;
  logic [127:0]       counted_now;
  logic [127:0]       take_hit;
  logic [127:0]       clear_hit;

  always_comb begin
    for (int h = 0; h < 128; h++) begin
      for (int s = 0; s < 8; s++) begin
        release_hit[h][s] = rel_low[s][h % 8] && rel_high[s][h / 8];
      end
      release_total[h] = '0;
      for (int s = 0; s < 8; s++) begin
        release_total[h] = release_total[h] + 4'(release_hit[h][s]);
      end
      released[h] = |release_hit[h];
      if (sum_select[h]) begin
        count_next[h] = sum_next;
        zero_found[h] = sum_zero;
      end else begin
        count_next[h] = handle_count[h] - 14'(release_total[h]);
        zero_found[h] = handle_counted[h] && released[h] && handle_count[h] == 14'(release_total[h]);
      end
      counted_now[h] = handle_counted[h] || sum_select[h];
      take_hit[h] = take_offered && take_handle == 7'(h) && !handle_busy[h];
      clear_hit[h] = clear_valid && clear_handle == 7'(h);
    end
  end

  // Each handle's state has its own clock gate, open only in reset and in cycles that change it.
  for (genvar h = 0; h < 128; h++) begin : g_handle
    logic        state_enable;
    logic        state_clk;
    logic [13:0] count;
    logic        counted;
    logic        busy;

    assign state_enable = !rst_n || sum_select[h] || released[h] || take_hit[h] || clear_hit[h];

    mcr_clock_gate u_state_gate (
      .clk         (core_clk),
      .enable      (state_enable),
      .test_enable (scan_en),
      .gated_clk   (state_clk)
    );

    always_ff @(posedge state_clk) begin
      if (!rst_n) begin
        count <= '0;
        counted <= 1'b0;
        busy <= 1'b0;
      end else begin
        count <= count_next[h];
        counted <= counted_now[h] && !zero_found[h];
        busy <= take_hit[h] || (busy && !clear_hit[h]);
      end
    end

    assign handle_count[h] = count;
    assign handle_counted[h] = counted;
    assign handle_busy[h] = busy;
  end

  // CHECKS
  for (genvar s = 0; s < 8; s++) begin : g_slice_check
    // every slice counts exactly the descriptors that were broadcast
    a_count_aligned: assert property (@(posedge core_clk) disable iff (rst_n !== 1'b1)
      cnt_valid[s] == (|line_select && !line_bad_length[6]));
  end

  // the busy check of each handle agrees with the one of the descriptor input
  a_take_check: assert property (@(posedge core_clk) disable iff (rst_n !== 1'b1)
    take_valid == (take_offered && !handle_busy[take_handle]));

  // the handle read at T6 is not the one counted in the same cycle
  a_read_ahead: assert property (@(posedge core_clk) disable iff (rst_n !== 1'b1)
    (sum_select & line_select) == '0);

  for (genvar h = 0; h < 128; h++) begin : g_handle_check
    // releases never take a counted handle below zero
    a_no_underflow: assert property (@(posedge core_clk) disable iff (rst_n !== 1'b1)
      counted_now[h] |-> !count_next[h][13]);
  end

endmodule
