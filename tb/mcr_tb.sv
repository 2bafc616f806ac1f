`timescale 1ns / 1ps

module mcr_tb;
  import mcr_ref_pkg::*;

  // CLOCKS, RESETS AND PORTS
  real core_period;
  logic core_clk;
  logic cfg_clk;
  logic core_rst_n;
  logic cfg_rst_n;

  logic             desc_valid;
  logic             desc_ready;
  logic [9:0]       desc_group;
  logic [6:0]       desc_handle;
  logic [12:0]      desc_length;
  logic [15:0]      desc_pkey;
  logic             free_valid;
  logic [6:0]       free_handle;
  logic [7:0]       sb_ready;
  logic [7:0]       sb_credit;
  logic [7:0]       sb_req_valid;
  logic [7:0][6:0]  sb_req_handle;
  logic [7:0][6:0]  sb_req_beat;
  logic [7:0]       sb_rd_valid;
  logic [7:0][511:0] sb_rd_data;
  logic [7:0]       axis_tvalid;
  logic [7:0]       axis_tready;
  logic [7:0][511:0] axis_tdata;
  logic [7:0][63:0] axis_tkeep;
  logic [7:0]       axis_tlast;
  logic             cfg_req;
  logic             cfg_write;
  logic [15:0]      cfg_addr;
  logic [31:0]      cfg_wdata;
  logic             cfg_ack;
  logic [31:0]      cfg_rdata;
  logic             scan_en;
  logic             scan_mode;
  logic [18:0]      scan_in;
  logic [18:0]      scan_out;

  mcr_top dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .cfg_clk       (cfg_clk),
    .cfg_rst_n     (cfg_rst_n),
    .desc_valid    (desc_valid),
    .desc_ready    (desc_ready),
    .desc_group    (desc_group),
    .desc_handle   (desc_handle),
    .desc_length   (desc_length),
    .desc_pkey     (desc_pkey),
    .free_valid    (free_valid),
    .free_handle   (free_handle),
    .sb_ready      (sb_ready),
    .sb_credit     (sb_credit),
    .sb_req_valid  (sb_req_valid),
    .sb_req_handle (sb_req_handle),
    .sb_req_beat   (sb_req_beat),
    .sb_rd_valid   (sb_rd_valid),
    .sb_rd_data    (sb_rd_data),
    .axis_tvalid   (axis_tvalid),
    .axis_tready   (axis_tready),
    .axis_tdata    (axis_tdata),
    .axis_tkeep    (axis_tkeep),
    .axis_tlast    (axis_tlast),
    .cfg_req       (cfg_req),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_ack       (cfg_ack),
    .cfg_rdata     (cfg_rdata),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  mcr_cfg_master u_cfg (
    .cfg_clk   (cfg_clk),
    .cfg_rst_n (cfg_rst_n),
    .cfg_req   (cfg_req),
    .cfg_write (cfg_write),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_ack   (cfg_ack),
    .cfg_rdata (cfg_rdata)
  );

  // RUN SETTINGS
  string  test;
  int     latency;              // shared-buffer read latency, cycles
  bit     latency_jitter;       // 4 to 6 cycles per request, in order
  int     ready_mode;           // MAC: 0 always ready, 1 random, 2 bursts
  int     credit_mode;          // buffer: 0 every cycle, 1 random, 2 starvation periods
  int     run_seed;
  int     descriptors;          // size of the main traffic phase
  real    watchdog_ns;
  bit     rate_check;           // one beat a cycle inside copies, at most one idle cycle between them

  // CHECK BOOKKEEPING
  mcr_ref_model model;
  int     errors;
  string  first_error;
  longint cycle;

  function automatic void fail(string message);
    errors++;
    if (errors == 1)
      first_error = message;
    if (errors <= 25)
      $display("ERROR t=%0t cycle=%0d: %s", $time, cycle, message);
  endfunction

  // bench random numbers, independent of the simulator's
  bit [31:0] rng_state;

  function automatic bit [31:0] rand32();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 17);
    rng_state = rng_state ^ (rng_state << 5);
    return rng_state;
  endfunction

  function automatic int rand_range(int low, int high);
    return low + int'(rand32() % (high - low + 1));
  endfunction

  function automatic bit [12:0] length_for_beats(int beats);
    int low_word = (beats == 1) ? 3 : 0;
    return 13'(64 * (beats - 1) + 2 + 4 * rand_range(low_word, 15));
  endfunction

  // HANDLE STATE, AS SEEN AT THE PORTS
  bit     busy [128];
  longint accept_cycle [128];
  int     remaining [128];          // copies whose last beat has not yet reached the slice
  int     inflight [128];           // reads requested and not yet returned
  bit     has_drops [128];
  longint last_data_cycle [128];
  int     held_handles;
  longint max_free_wait;            // worst return after the bound, cycles
  longint returns_seen;             // handles returned so far
  longint return_cycle [128];
  longint return_rank [128];        // returns_seen when the handle was returned
  longint returns_at_data [128];    // returns_seen when the last beat of its copies landed

  // DESCRIPTOR SOURCE (INGRESS)
  typedef struct {
    bit [9:0]  group;
    int        handle;              // below 0: any free handle of the pool
    bit [12:0] length;
    bit [15:0] pkey;
    int        gap;                 // cycles from the previous acceptance
    bit        repeat_until_taken;  // offer again while dropped for a busy handle
  } desc_item_t;

  desc_item_t desc_queue [$];
  desc_item_t desc_current;
  bit         desc_presenting;
  int         pool_low;
  int         pool_high;
  int         pool_next;
  longint     last_accept_cycle;
  int unsigned desc_count;
  bit [31:0]  desc_seed [128];      // contents of the packet held in each handle
  int unsigned taken_count;          // descriptors that took their handle

  // SHARED-BUFFER MODEL
  typedef struct {
    longint    due;
    bit [6:0]  handle;
    int        beat;
    bit [31:0] seed;
    bit        last;
  } read_t;

  read_t  read_pipe [8][$];
  int     credits_unused [8];
  int     request_copy [8];         // index into the expected copies of the next request
  int     request_beat [8];
  bit     data_driven [8];
  read_t  data_entry [8];
  longint last_due [8];
  int     starve_left [8];
  int     max_outstanding;

  // MAC MODEL
  int        mac_beat [8];
  bit [15:0] mac_crc [8];
  bit        hold_pending [8];
  bit [511:0] hold_data [8];
  bit [63:0] hold_keep [8];
  bit        hold_last [8];
  int        ready_left [8];
  longint    last_copy_end [8];
  longint    last_beat_cycle [8];
  longint    first_beat_cycle [8];
  longint    beats_sent [8];
  longint    copies_seen [8];
  int        copy_gap_max;
  bit        drop_gap_check;        // idle cycles between copies against the drops between them
  int        drop_gaps_checked;     // copies checked that follow dropped copies
  int        drop_gap_last;
  bit        measure;               // throughput window open
  bit        background;            // traffic generated while tables are written
  bit        background_zero;       // zero-count descriptors only, one a cycle
  bit        mac_stall;             // every MAC holds axis_tready low

  // CORE RESET TRACKING
  bit     core_in_reset;
  bit     core_init;
  longint reset_cycle;
  longint release_cycle;
  realtime ready_time;              // desc_ready seen high after the last reset
  bit     core_quiet;               // in reset (after it takes effect) or initializing
  int     init_cycles_seen;

  // CLOCKS
  initial begin
    core_clk = 0;
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 0.909;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    cfg_clk = 0;
    #1.37;
    forever #2.5 cfg_clk = ~cfg_clk;
  end

  // WATCHDOG
  initial begin
    #1;
    #(watchdog_ns);
    fail($sformatf("watchdog: run did not finish in %0.0f ns", watchdog_ns));
    finish_run();
  end

  // many errors end the run early
  initial begin
    #2;
    wait (errors >= 60);
    finish_run();
  end

  // PER-EDGE MODELS AND CHECKS
  function automatic void flush_core_state();
    model.core_reset();
    for (int h = 0; h < 128; h++) begin
      busy[h] = 0;
      remaining[h] = 0;
      inflight[h] = 0;
      has_drops[h] = 0;
    end
    held_handles = 0;
    for (int s = 0; s < 8; s++) begin
      read_pipe[s].delete();
      credits_unused[s] = 0;
      request_copy[s] = 0;
      request_beat[s] = 0;
      data_driven[s] = 0;
      mac_beat[s] = 0;
      hold_pending[s] = 0;
      last_due[s] = 0;
      last_copy_end[s] = -1;
    end
    desc_queue.delete();
    desc_presenting = 0;
  endfunction

  function automatic bit handle_deadline(int h, output longint deadline);
    deadline = accept_cycle[h] + 14;
    if (has_drops[h] || remaining[h] != 0)
      return 0;
    if (last_data_cycle[h] + 9 > deadline)
      deadline = last_data_cycle[h] + 9;
    return 1;
  endfunction

  function automatic void check_free();
    longint deadline;
    if (held_handles != 0)
      for (int h = 0; h < 128; h++)
        if (busy[h] && handle_deadline(h, deadline)) begin
          if (cycle > deadline + 128 && !(free_valid && free_handle == h))
            fail($sformatf("handle %0d not returned 128 cycles after its bound (cycle %0d)", h, deadline));
          else if (cycle > deadline && !free_valid)
            fail($sformatf("handle %0d pending since cycle %0d and free_valid idle", h, deadline));
        end
    if (!free_valid)
      return;
    if (!busy[free_handle]) begin
      fail($sformatf("free_handle %0d returned but not held", free_handle));
      return;
    end
    if (remaining[free_handle] != 0)
      fail($sformatf("handle %0d returned with %0d copies still to read", free_handle, remaining[free_handle]));
    if (inflight[free_handle] != 0)
      fail($sformatf("handle %0d returned with %0d reads in flight", free_handle, inflight[free_handle]));
    if (handle_deadline(free_handle, deadline) && cycle > deadline && cycle - deadline > max_free_wait)
      max_free_wait = cycle - deadline;
    busy[free_handle] = 0;
    held_handles--;
    return_cycle[free_handle] = cycle;
    return_rank[free_handle] = returns_seen;
    returns_seen++;
    model.returned++;
  endfunction

  function automatic void accept_descriptor();
    int h = desc_handle;
    int sent;
    int dropped;
    bit [31:0] seed;
    desc_count++;
    last_accept_cycle = cycle;
    if (busy[h] || (free_valid && free_handle == h)) begin
      model.busy_drop();
      return;
    end
    seed = mix32(desc_count ^ (run_seed << 20));
    model.predict(desc_count, h[6:0], desc_length, desc_group, desc_pkey, seed, cycle, sent, dropped);
    busy[h] = 1;
    held_handles++;
    taken_count++;
    accept_cycle[h] = cycle;
    remaining[h] = sent;
    inflight[h] = 0;
    has_drops[h] = dropped != 0;
    last_data_cycle[h] = cycle;
    desc_seed[h] = seed;
  endfunction

  function automatic int pick_handle();
    int span = pool_high - pool_low + 1;
    for (int i = 0; i < span; i++) begin
      int h = pool_low + (pool_next + i) % span;
      if (!busy[h]) begin
        pool_next = (pool_next + i + 1) % span;
        return h;
      end
    end
    return -1;
  endfunction

  function automatic void drive_descriptor(bit accepted_now, bit dropped_now);
    if (accepted_now) begin
      if (!(desc_current.repeat_until_taken && dropped_now))
        desc_presenting = 0;
    end
    if (!desc_presenting && desc_queue.size() != 0) begin
      desc_item_t item = desc_queue[0];
      int gap = item.gap < 1 ? 1 : item.gap;
      if (cycle >= last_accept_cycle + gap - 1) begin
        int h = item.handle;
        if (h < 0)
          h = pick_handle();
        if (h >= 0) begin
          void'(desc_queue.pop_front());
          item.handle = h;
          desc_current = item;
          desc_presenting = 1;
        end
      end
    end
    desc_valid <= desc_presenting;
    desc_group <= desc_current.group;
    desc_handle <= desc_current.handle[6:0];
    desc_length <= desc_current.length;
    desc_pkey <= desc_current.pkey;
  endfunction

  function automatic void shared_buffer(int s);
    // data sampled by the slice at this edge
    if (data_driven[s]) begin
      read_t r = data_entry[s];
      inflight[r.handle]--;
      if (r.last) begin
        remaining[r.handle]--;
        last_data_cycle[r.handle] = cycle;
        returns_at_data[r.handle] = returns_seen;
      end
    end

    // request against a credit, in the expected order
    if (sb_req_valid[s]) begin
      read_t r;
      int h = sb_req_handle[s];
      int beat = sb_req_beat[s];
      if (credits_unused[s] < 1)
        fail($sformatf("slice %0d request without a credit", s));
      credits_unused[s]--;
      if (!busy[h])
        fail($sformatf("slice %0d reads handle %0d beat %0d, which the block does not hold", s, h, beat));
      r.seed = desc_seed[h];
      r.last = 0;
      if (request_copy[s] >= model.expected[s].size())
        fail($sformatf("slice %0d unexpected request handle %0d beat %0d", s, h, beat));
      else begin
        copy_t c = model.expected[s][request_copy[s]];
        if (c.handle != h || request_beat[s] != beat)
          fail($sformatf("slice %0d request handle %0d beat %0d, expected handle %0d beat %0d (descriptor %0d)",
                         s, h, beat, c.handle, request_beat[s], c.id));
        r.seed = c.seed;
        r.last = request_beat[s] == c.beats - 1;
        if (r.last) begin
          request_copy[s]++;
          request_beat[s] = 0;
        end else
          request_beat[s]++;
      end
      r.handle = h[6:0];
      r.beat = beat;
      r.due = cycle + (latency_jitter ? rand_range(4, 6) : latency) - 1;
      if (r.due <= last_due[s])
        r.due = last_due[s] + 1;
      last_due[s] = r.due;
      inflight[h]++;
      read_pipe[s].push_back(r);
      if (read_pipe[s].size() > max_outstanding)
        max_outstanding = read_pipe[s].size();
      if (read_pipe[s].size() > 10)
        fail($sformatf("slice %0d has %0d reads outstanding", s, read_pipe[s].size()));
    end
    credits_unused[s] += sb_credit[s];

    // read data, in order, one beat a cycle
    data_driven[s] = 0;
    if (read_pipe[s].size() != 0 && read_pipe[s][0].due <= cycle) begin
      data_entry[s] = read_pipe[s].pop_front();
      data_driven[s] = 1;
    end
    sb_rd_valid[s] <= data_driven[s];
    if (data_driven[s])
      sb_rd_data[s] <= packet_beat(data_entry[s].seed, data_entry[s].beat);
    else
      sb_rd_data[s] <= '0;

    // credits only once sb_ready is seen, at most 32 unused
    begin
      bit give = sb_ready[s] && credits_unused[s] < 32;
      if (credit_mode == 1 && rand32() % 100 < 35)
        give = 0;
      if (credit_mode == 2) begin
        if (starve_left[s] > 0) begin
          starve_left[s]--;
          give = 0;
        end else if (rand32() % 1000 < 8)
          starve_left[s] = rand_range(20, 200);
      end
      sb_credit[s] <= give;
    end
  endfunction

  function automatic void mac(int s);
    bit ready = axis_tready[s];

    // held beat keeps its values
    if (hold_pending[s]) begin
      if (!axis_tvalid[s])
        fail($sformatf("slice %0d axis_tvalid fell before the transfer", s));
      else if (axis_tdata[s] != hold_data[s] || axis_tkeep[s] != hold_keep[s] || axis_tlast[s] != hold_last[s])
        fail($sformatf("slice %0d held beat changed while axis_tready was low", s));
    end
    hold_pending[s] = axis_tvalid[s] && !ready;
    hold_data[s] = axis_tdata[s];
    hold_keep[s] = axis_tkeep[s];
    hold_last[s] = axis_tlast[s];

    if (axis_tvalid[s] && ready) begin
      if (model.expected[s].size() == 0 || request_copy[s] == 0 && request_beat[s] <= mac_beat[s])
        fail($sformatf("slice %0d beat sent that was not read (expected copies %0d)", s, model.expected[s].size()));
      else begin
        copy_t c = model.expected[s][0];
        int b = mac_beat[s];
        bit [511:0] expected_data;
        bit [63:0] expected_keep = copy_keep(c, b);
        bit expected_last = b == c.beats - 1;
        if (b == 0) begin
          mac_crc[s] = 16'hFFFF;
          if (rate_check && last_copy_end[s] >= 0 && measure && c.accept_cycle + 48 < last_copy_end[s]) begin
            int gap = int'(cycle - last_copy_end[s] - 1);
            if (gap > copy_gap_max)
              copy_gap_max = gap;
            if (gap > 1)
              fail($sformatf("slice %0d idle %0d cycles between copies (descriptor %0d)", s, gap, c.id));
          end
          if (drop_gap_check && last_copy_end[s] >= 0 && c.accept_cycle + 30 <= last_copy_end[s]) begin
            int gap = int'(cycle - last_copy_end[s] - 1);
            if (c.drops_before > 0) begin
              drop_gaps_checked++;
              drop_gap_last = gap;
            end
            if (gap > 1 + c.drops_before)
              fail($sformatf("slice %0d idle %0d cycles between copies with %0d dropped copies between them (descriptor %0d)",
                             s, gap, c.drops_before, c.id));
          end
        end else if (rate_check && cycle != last_beat_cycle[s] + 1)
          fail($sformatf("slice %0d idle %0d cycles inside a copy of %0d beats (descriptor %0d beat %0d)",
                         s, cycle - last_beat_cycle[s] - 1, c.beats, c.id, b));
        expected_data = copy_beat(c, b);
        mac_crc[s] = crc_beat(c, b, expected_data, mac_crc[s]);
        if (expected_last)
          expected_data = insert_vcrc(c, expected_data, mac_crc[s]);
        if (axis_tdata[s] != expected_data) begin
          int first = -1;
          for (int p = 63; p >= 0; p--)
            if (axis_tdata[s][8*p +: 8] != expected_data[8*p +: 8])
              first = p;
          fail($sformatf("slice %0d descriptor %0d handle %0d beat %0d/%0d: byte %0d is %02h, expected %02h (dlid %04h slid %04h sl %0d vl %0d length %0d)",
                         s, c.id, c.handle, b, c.beats, 64 * b + first, axis_tdata[s][8*first +: 8],
                         expected_data[8*first +: 8], c.dlid, c.slid, c.sl, c.vl, c.length));
        end
        if (axis_tkeep[s] != expected_keep)
          fail($sformatf("slice %0d descriptor %0d beat %0d tkeep %h, expected %h", s, c.id, b, axis_tkeep[s], expected_keep));
        if (axis_tlast[s] != expected_last)
          fail($sformatf("slice %0d descriptor %0d beat %0d tlast %0d, expected %0d", s, c.id, b, axis_tlast[s], expected_last));
        last_beat_cycle[s] = cycle;
        if (measure) begin
          if (first_beat_cycle[s] < 0)
            first_beat_cycle[s] = cycle;
          beats_sent[s]++;
        end
        if (expected_last) begin
          void'(model.expected[s].pop_front());
          if (request_copy[s] > 0)
            request_copy[s]--;
          mac_beat[s] = 0;
          model.slice_counter[s][COPIES_SENT]++;
          copies_seen[s]++;
          last_copy_end[s] = cycle;
        end else
          mac_beat[s]++;
      end
    end

    // back-pressure pattern for the next cycle
    case (ready_mode)
      1: ready = rand32() % 100 < 60;
      2: begin
        if (ready_left[s] > 0) begin
          ready_left[s]--;
          ready = axis_tready[s];
        end else begin
          ready = !axis_tready[s];
          ready_left[s] = ready ? rand_range(1, 24) : rand_range(1, 8);
        end
      end
      default: ready = 1;
    endcase
    if (mac_stall)
      ready = 0;
    axis_tready[s] <= ready;
  endfunction

  bit accepted;
  bit dropped;
  bit [4:0] quiet_reported;       // outputs already reported in this reset or initialization
  bit [4:0] active_outputs;

  always @(posedge core_clk) begin
    cycle++;

    // reset: outputs are judged once its assertion has taken effect
    if (!core_rst_n) begin
      if (!core_in_reset) begin
        core_in_reset = 1;
        core_init = 0;
        reset_cycle = cycle;
        quiet_reported = '0;
        flush_core_state();
      end
      core_quiet = cycle - reset_cycle >= 6;
      active_outputs = {desc_ready === 1'b1, free_valid === 1'b1, sb_ready != 0, sb_req_valid != 0, axis_tvalid != 0};
      if (core_quiet && (active_outputs & ~quiet_reported) != 0) begin
        quiet_reported |= active_outputs;
        fail($sformatf("output active in core reset: desc_ready %0b free_valid %0b sb_ready %h sb_req_valid %h axis_tvalid %h",
                       desc_ready, free_valid, sb_ready, sb_req_valid, axis_tvalid));
      end
      desc_valid <= 0;
      sb_credit <= '0;
      sb_rd_valid <= '0;
      axis_tready <= '0;
    end else begin
      if (core_in_reset) begin
        core_in_reset = 0;
        core_init = 1;
        quiet_reported = '0;
        release_cycle = cycle;
      end
      if (core_init) begin
        if (desc_ready) begin
          init_cycles_seen = int'(cycle - release_cycle);
          if (cycle - release_cycle < 256)
            fail($sformatf("desc_ready high %0d cycles after reset release, before the group tables were initialized",
                           cycle - release_cycle));
          core_init = 0;
          core_quiet = 0;
          ready_time = $realtime;
        end else begin
          if (cycle - release_cycle == 301)
            fail("desc_ready still low 300 cycles after reset release");
          // sb_ready may rise once the reset ends: credits during the initialization are harmless
          active_outputs = {1'b0, free_valid === 1'b1, 1'b0, sb_req_valid != 0, axis_tvalid != 0};
          if ((active_outputs & ~quiet_reported) != 0) begin
            quiet_reported |= active_outputs;
            fail($sformatf("output active during initialization: free_valid %0b sb_req_valid %h axis_tvalid %h",
                           free_valid, sb_req_valid, axis_tvalid));
          end
          drive_descriptor(0, 0);
          for (int s = 0; s < 8; s++)
            mac(s);
        end
      end
      if (!core_init) begin
        accepted = desc_valid && desc_ready;
        dropped = accepted && (busy[desc_handle] || (free_valid && free_handle == desc_handle));
        if (accepted)
          accept_descriptor();
        check_free();
        for (int s = 0; s < 8; s++) begin
          shared_buffer(s);
          mac(s);
        end
        drive_descriptor(accepted, dropped);
      end
    end
  end

  // REGISTER PORT MONITOR
  logic cfg_ack_before;
  int cfg_reset_age;
  realtime core_fall_time;
  realtime ack_seen_time;           // edge at which the last rise of cfg_ack was seen

  always @(negedge core_rst_n)
    core_fall_time = $realtime;

  // An acknowledge in a core reset or the initialization answers an access that the core finished
  // before the reset took effect (6 core cycles). Its done level crosses two synchronizer flops
  // and the acknowledge flop, and the rise is seen one edge later, so it is seen no more than 4
  // register-port cycles after that.
  always @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      cfg_reset_age++;
      if (cfg_reset_age > 4 && cfg_ack !== 1'b0)
        fail("cfg_ack high in register-port reset");
    end else begin
      if (cfg_reset_age > 4 || cfg_reset_age == 0) begin
        if (cfg_ack === 1'b1 && cfg_ack_before === 1'b0 && !cfg_req)
          fail("cfg_ack rose with no request");
        if (cfg_ack === 1'b0 && cfg_ack_before === 1'b1 && cfg_req)
          fail("cfg_ack fell while cfg_req was high");
        if (cfg_ack === 1'b1 && cfg_ack_before === 1'b0) begin
          ack_seen_time = $realtime;
          if ((!core_rst_n || core_in_reset || core_init) && $realtime - core_fall_time > 6 * core_period + 4 * 5.0)
            fail($sformatf("cfg_ack rose in a core reset or the initialization, seen %0.1f ns after the reset, too late for an access finished before it",
                           $realtime - core_fall_time));
        end
      end
      cfg_reset_age = 0;
    end
    cfg_ack_before = cfg_ack;
  end

  // REGISTER ACCESS HELPERS
  task automatic reg_write(bit [15:0] address, bit [31:0] data);
    bit [31:0] read_data;
    int status;
    u_cfg.access(1, address, data, read_data, status);
    if (status != 0)
      fail($sformatf("register write %04h not acknowledged (status %0d)", address, status));
    else
      model.write(address, data);
  endtask

  task automatic reg_read(bit [15:0] address, output bit [31:0] data);
    int status;
    u_cfg.access(0, address, 0, data, status);
    if (status != 0)
      fail($sformatf("register read %04h not acknowledged (status %0d)", address, status));
  endtask

  task automatic reg_check(bit [15:0] address);
    bit [31:0] data;
    bit [31:0] expected;
    bit check;
    reg_read(address, data);
    expected = model.read(address, check);
    if (check && data !== expected)
      fail($sformatf("register %04h reads %08h, expected %08h", address, data, expected));
  endtask

  // A counter read while it counts returns a value between those before the request and after the acknowledge
  task automatic reg_check_counting(bit [15:0] address);
    bit [31:0] data;
    bit [31:0] low;
    bit [31:0] high;
    bit check;
    low = model.read(address, check);
    reg_read(address, data);
    high = model.read(address, check);
    if (data < low || data > high)
      fail($sformatf("register %04h reads %0d while counting, expected %0d to %0d", address, data, low, high));
  endtask

  function automatic bit [15:0] slice_address(int s, int local_address);
    return 16'h8000 | (16'(s) << 12) | 16'(local_address);
  endfunction

  task automatic write_group(int s, int group, int pointer, int count, bit valid = 1, int reserved = 0);
    reg_write(slice_address(s, 16'h400 + group), {5'd0, 7'(reserved), valid, 10'(count), 9'(pointer)});
  endtask

  task automatic write_copy(int s, int index, bit [15:0] dlid, bit [15:0] slid, bit [3:0] sl,
                            bit full_only = 0, bit [19:0] reserved = 0);
    reg_write(slice_address(s, 16'h800 + 2 * index), {slid, dlid});
    reg_write(slice_address(s, 16'h801 + 2 * index), {7'd0, reserved, full_only, sl});
  endtask

  task automatic write_pkey(int s, int index, bit [15:0] pkey, bit valid = 1);
    reg_write(slice_address(s, index), {15'd0, valid, pkey});
  endtask

  task automatic write_sl2vl(int s, int sl, int vl);
    reg_write(slice_address(s, 16'h040 + sl), 32'(vl));
  endtask

  // Partition and SL-to-VL entries written since the last readback
  task automatic check_written_tables();
    for (int s = 0; s < 8; s++)
      for (int a = 0; a < 'h50; a++)
        if (model.table_written[s][a]) begin
          reg_check(slice_address(s, a));
          model.table_written[s][a] = 0;
        end
  endtask

  // TRAFFIC HELPERS
  function automatic void send(int group, int length, bit [15:0] pkey = 16'hFFFF, int handle = -1, int gap = 1,
                               bit repeat_until_taken = 0);
    desc_item_t item;
    item.group = 10'(group);
    item.handle = handle;
    item.length = 13'(length);
    item.pkey = pkey;
    item.gap = gap;
    item.repeat_until_taken = repeat_until_taken;
    desc_queue.push_back(item);
  endfunction

  function automatic bit idle();
    if (desc_queue.size() != 0 || desc_presenting || held_handles != 0)
      return 0;
    for (int s = 0; s < 8; s++)
      if (model.expected[s].size() != 0)
        return 0;
    return 1;
  endfunction

  task automatic wait_idle(int limit = 200000);
    int waited = 0;
    while (!idle()) begin
      @(posedge core_clk);
      waited++;
      if (waited == limit) begin
        fail($sformatf("traffic did not drain in %0d cycles: %0d handles held, %0d descriptors queued, slice 0 expects %0d copies",
                       limit, held_handles, desc_queue.size(), model.expected[0].size()));
        finish_run();
      end
    end
    repeat (4) @(posedge core_clk);
  endtask

  task automatic wait_ready();
    while (core_in_reset || core_init || !core_rst_n)
      @(posedge core_clk);
  endtask

  task automatic core_reset(int cycles = 20);
    @(posedge core_clk);
    #(core_period * 0.3);
    core_rst_n = 0;
    repeat (cycles) @(posedge core_clk);
    #(core_period * 0.6);
    core_rst_n = 1;
  endtask

  // CONFIGURATIONS
  // Every slice: P_Key 0xFFFF, copy entries 0 to 2, groups 1 to 3 with one, two and three copies.
  task automatic setup_basic(bit copies = 1);
    for (int s = 0; s < 8; s++) begin
      write_pkey(s, 0, 16'hFFFF);
      for (int i = 0; i < 3 && copies; i++)
        write_copy(s, i, 16'h1000 + 16'(s * 256 + i), 16'h2000 + 16'(s * 256 + i * 3), 4'((s + i) % 16));
      write_group(s, 1, 0, 1);
      write_group(s, 2, 1, 2);
      write_group(s, 3, 0, 3);
    end
  endtask

  task automatic check_counters();
    reg_check(16'h0000);
    for (int a = 1; a <= 5; a++)
      reg_check(16'(a));
    for (int s = 0; s < 8; s++) begin
      reg_check(slice_address(s, 12'h080));
      for (int a = 12'h090; a <= 12'h096; a++)
        reg_check(slice_address(s, a));
    end
  endtask

  task automatic check_handles(int low, int high);
    bit [31:0] data;
    for (int h = low; h <= high; h++) begin
      reg_read(16'h0100 + 16'(h), data);
      if (data[13:0] != 0 || data[15] || data[16])
        fail($sformatf("handle %0d state %08h after traffic drained (count, busy and pending must be zero)", h, data));
    end
  endtask

  function automatic void random_traffic(int count, int group_low, int group_high, int beats_low, int beats_high,
                                         bit [15:0] pkey = 16'hFFFF);
    for (int i = 0; i < count; i++)
      send(rand_range(group_low, group_high), length_for_beats(rand_range(beats_low, beats_high)), pkey);
  endfunction

  // TESTS
  task automatic test_workload();
    setup_basic();
    measure = 1;
    for (int s = 0; s < 8; s++)
      first_beat_cycle[s] = -1;
    random_traffic(descriptors, 1, 3, 1, 66);
    wait_idle();
    measure = 0;
    check_counters();
  endtask

  task automatic test_seam();
    // six copies with distinct DLID, SLID, SL and VL in every slice
    for (int s = 0; s < 8; s++) begin
      write_pkey(s, 3, 16'h8123);
      for (int i = 0; i < 6; i++) begin
        write_copy(s, 100 + i, 16'h0100 * 16'(s + 1) + 16'(i), 16'hF000 - 16'h0100 * 16'(s) - 16'(i), 4'(i * 2 + s % 2));
        write_sl2vl(s, i * 2 + s % 2, 15 - i);
      end
      write_group(s, 10, 100, 6);
      write_group(s, 11, 104, 2);
    end
    measure = 1;
    for (int s = 0; s < 8; s++)
      first_beat_cycle[s] = -1;
    for (int i = 0; i < descriptors / 3; i++)
      send(10, length_for_beats(1), 16'h0123);
    for (int i = 0; i < descriptors / 6; i++)
      send(11, length_for_beats(65), 16'h8123);
    for (int i = 0; i < descriptors / 3; i++)
      send(i % 2 ? 10 : 11, length_for_beats(i % 4 == 0 ? 65 : 1), 16'h0123);
    wait_idle();
    measure = 0;
    // the copies have checked every table entry written here, so none is read back
    for (int s = 0; s < 8; s++)
      for (int a = 0; a < 'h50; a++)
        model.table_written[s][a] = 0;

    // Long MAC stalls: ten launched one-beat copies wait for the MAC, and the next is offered to launch
    rate_check = 0;
    for (int r = 0; r < 3; r++) begin
      mac_stall = 1;
      for (int i = 0; i < 3; i++)
        send(10, length_for_beats(1), 16'h0123);
      repeat (48) @(posedge core_clk);
      mac_stall = 0;
      repeat (8) @(posedge core_clk);
    end
    wait_idle();
    rate_check = 1;
    check_counters();
  endtask

  task automatic test_lengths();
    int lengths [] = '{12, 13, 15, 16, 0, 4226, 8190, 4223, 14, 4222, 66, 70, 4218, 10, 130};

    // unwritten groups read invalid after the initialization
    for (int s = 0; s < 8; s += 7) begin
      reg_check(slice_address(s, 12'h400 + 5));
      reg_check(slice_address(s, 12'h400 + 1023));
    end
    for (int s = 0; s < 8; s++) begin
      write_pkey(s, 1, 16'h8001);
      for (int i = 0; i < 4; i++)
        write_copy(s, (510 + i) % 512, 16'h0A00 + 16'(i), 16'h0B00 + 16'(s), 4'(i));
      // pointer wraps at 512, reserved bits kept
      write_group(s, 700, 510, 4, 1, 7'h55);
      reg_check(slice_address(s, 12'h400 + 700));
    end
    for (int i = 0; i < lengths.size(); i++)
      send(700, lengths[i], 16'h0001);
    // unwritten group: no copies
    for (int i = 0; i < 6; i++)
      send(5 + i * 100, length_for_beats(3), 16'h0001);
    wait_idle();
    check_counters();
    check_handles(0, 127);
    // status is write-one-to-clear
    reg_write(16'h0001, 32'h2);
    reg_check(16'h0001);
    reg_write(16'h0001, 32'h3);
    reg_check(16'h0001);
    // unmapped addresses, reserved bits and read-only registers ignore writes
    reg_write(16'h0200, 32'hFFFF_FFFF);
    reg_write(16'h0004, 32'h1234_5678);
    reg_write(slice_address(4, 12'h0A0), 32'hFFFF_FFFF);
    reg_write(slice_address(4, 12'h090), 32'h0000_0777);
    reg_write(slice_address(4, 12'h021), 32'hFFFF_FFFF);
    reg_write(slice_address(4, 12'h002), 32'hFFFF_8009);
    reg_write(slice_address(4, 12'h04F), 32'hFFFF_FFF6);
    reg_write(slice_address(4, 12'h400 + 900), 32'hF800_0000);
    reg_check(16'h0200);
    reg_check(16'h0004);
    reg_check(slice_address(4, 12'h0A0));
    reg_check(slice_address(4, 12'h090));
    reg_check(slice_address(4, 12'h021));
    reg_check(slice_address(4, 12'h002));
    reg_check(slice_address(4, 12'h04F));
    reg_check(slice_address(4, 12'h400 + 900));
  endtask

  // One-beat copies in slice s: D1 passes, D2 lists three copies that all fail the partition check,
  // D3 passes. Each dropped copy may cost one idle cycle, and D1's handle must be returned within
  // 9 cycles of its last beat's read data, plus one cycle for every other handle returned meanwhile.
  task automatic drops_between_copies(int s);
    int first_copy;
    longint first_end;
    int gap;
    longint late;
    write_group(s, 21, 40, 1);
    write_group(s, 22, 40, 3);
    wait_idle();
    first_copy = int'(copies_seen[s]);
    send(21, length_for_beats(1), 16'h8005, 100);
    send(22, length_for_beats(1), 16'h0007, 101);
    send(21, length_for_beats(1), 16'h8005, 102);
    while (copies_seen[s] < first_copy + 1)
      @(posedge core_clk);
    first_end = last_copy_end[s];
    while (copies_seen[s] < first_copy + 2)
      @(posedge core_clk);
    gap = int'(last_copy_end[s] - first_end - 1);
    if (gap > 1 + 3)
      fail($sformatf("slice %0d idle %0d cycles between two copies with three dropped copies between them", s, gap));
    wait_idle();
    late = return_cycle[100] - last_data_cycle[100] - 9 - (return_rank[100] - returns_at_data[100]);
    $display("slice %0d: %0d idle cycles between copies with three drops between them, first handle returned %0d cycles after its last beat (%0d others meanwhile)",
             s, gap, return_cycle[100] - last_data_cycle[100], return_rank[100] - returns_at_data[100]);
    if (late > 0)
      fail($sformatf("slice %0d handle 100 returned %0d cycles after its last beat, %0d beyond the bound",
                     s, return_cycle[100] - last_data_cycle[100], late));
  endtask

  // Slice s: group 201 lists sixteen one-beat copies, and the next descriptor's copies are dropped
  // while the sixteen still land, so that the drops' releases meet their landed releases. Group 203
  // follows with one copy.
  task automatic drop_run(int s, int group, bit [15:0] pkey);
    int checked = drop_gaps_checked;
    send(201, length_for_beats(1), 16'h8123);
    send(group, length_for_beats(1), pkey);
    send(203, length_for_beats(1), 16'h8123);
    wait_idle();
    if (drop_gaps_checked == checked)
      $display("slice %0d group %0d, P_Key %04h: no copy followed a drop", s, group, pkey);
    else
      $display("slice %0d group %0d, P_Key %04h: %0d idle cycles before the copy after the drops", s, group, pkey,
               drop_gap_last);
  endtask

  // Entries 60 to 63 are for full members only, and 64 to 67 hold double errors. The runs drop copies
  // for the partition check, for uncorrectable entries, in a list of 64, and under a limited P_Key.
  task automatic drop_runs(int s);
    for (int i = 0; i < 68; i++) begin
      bit [56:0] entry = {20'd0, i >= 60 && i < 64, 4'(i % 16), 16'h7800 + 16'(s), 16'h7000 + 16'(s * 256 + i)};
      if (i >= 64)
        reg_write(slice_address(s, 12'h081), 32'h200 | 32'(copy_check(entry) ^ 7'h03));
      write_copy(s, i, entry[15:0], entry[31:16], entry[35:32], entry[36]);
    end
    write_pkey(s, 0, 16'h8123);
    write_group(s, 201, 0, 16);
    write_group(s, 202, 16, 4);
    write_group(s, 203, 20, 1);
    write_group(s, 204, 64, 4);
    write_group(s, 205, 0, 64);
    write_group(s, 206, 60, 4);
    write_group(s, 207, 63, 2);
    drop_run(s, 202, 16'h8456);
    drop_run(s, 204, 16'h8123);
    drop_run(s, 205, 16'h0456);
    drop_run(s, 206, 16'h0123);
    drop_run(s, 207, 16'h0123);
  endtask

  task automatic test_partition();
    // slice s holds some keys; P_Keys sent probe full and limited membership
    bit [15:0] keys [] = '{16'hFFFF, 16'h7FFF, 16'h8002, 16'h0002, 16'h0000, 16'h8000, 16'h8005, 16'h0005,
                           16'h0011, 16'h8011};
    for (int s = 0; s < 8; s++) begin
      if (s % 2 == 0)
        write_pkey(s, 0, 16'hFFFF);
      if (s % 4 != 3)
        write_pkey(s, 15, 16'h0002);
      // beyond the table's depth: ignored, reads as 0
      write_pkey(s, 31, 16'h0003);
      write_pkey(s, 7, 16'h8005, s != 5);
      write_pkey(s, 8, 16'h0000);
      write_pkey(s, 9, 16'h8000);
      if (s == 6)
        write_pkey(s, 12, 16'h8011);
      for (int i = 0; i < 3; i++) begin
        write_copy(s, 40 + i, 16'h4000 + 16'(s * 16 + i), 16'h5000 + 16'(i), 4'(s + i), i == 1);
        write_sl2vl(s, s + i, (s + i * 5) % 16);
      end
      write_group(s, 20, 40, 3);
    end
    for (int r = 0; r < 3; r++)
      for (int i = 0; i < keys.size(); i++)
        send(20, length_for_beats(rand_range(1, 4)), keys[i]);
    wait_idle();
    check_counters();
    for (int s = 0; s < 8; s++) begin
      reg_write(slice_address(s, 12'h080), 32'h10);
      reg_check(slice_address(s, 12'h080));
    end
    drops_between_copies(1);
    drops_between_copies(6);
    for (int s = 1; s < 8; s += 5)
      for (int a = 12'h090; a <= 12'h091; a++)
        reg_check(slice_address(s, a));
    drop_gap_check = 1;
    drop_runs(0);
    drop_runs(7);
    drop_gap_check = 0;
    if (drop_gaps_checked == 0)
      fail("no copy after dropped copies was checked");
    check_counters();
    check_handles(0, 127);
    // every partition entry, written or not, and the SL-to-VL entries written
    for (int s = 0; s < 8; s++)
      for (int i = 0; i < PKEY_ENTRIES; i++)
        model.table_written[s][i] = 1;
  endtask

  // Copy entries 300 on of slice s all store one word, each with its own check bits: a single error
  // in a data bit, so that the corrected copies carry distinct fields, then in each check bit, then
  // two double errors. Slice 7 takes every data bit and the others every second one, which keeps
  // the run short. Group 60 lists the entries.
  // Each diagnostic write also serves one group entry from group 30 on, a valid group of one copy
  // (entry 60). Its reserved field is chosen so that the shared check bits give it the error wanted.
  task automatic ecc_errors(int s, output int groups);
    bit [56:0] stored = {20'hA5A5A, 1'b0, 4'(s + 3), 16'h5000 + 16'(s * 16), 16'h3000 + 16'(s * 16)};
    bit [6:0] check = copy_check(stored);
    bit [6:0] copy_checks [$];
    int entry_of_bit [57];
    bit [26:0] group_flips [$];         // data bits stored inverted
    bit [6:0] group_offsets [$];        // syndrome beyond that of the flipped data bits
    int data_bits [] = '{19, s % 9, 9 + s % 10, 20 + s % 7};
    bit [6:0] no_column = 0;

    // copy errors
    for (int b = 0; b < 57; b++) begin
      entry_of_bit[b] = -1;
      if (s == 7 || b % 2 == s % 2) begin
        entry_of_bit[b] = 300 + copy_checks.size();
        copy_checks.push_back(check ^ copy_column(b));
      end
    end
    for (int k = 0; k < 7; k++)
      copy_checks.push_back(check ^ 7'(1 << k));
    copy_checks.push_back(check ^ copy_column(s) ^ copy_column(40 + s));
    copy_checks.push_back(check ^ 7'(3 << (s % 6)));

    // group errors: each check bit, one data bit in the valid bit, pointer, count and reserved
    // field, two data bits, a data bit with a check bit, and an odd syndrome that names no column
    for (int k = 0; k < 7; k++) begin
      group_flips.push_back(0);
      group_offsets.push_back(7'(1 << k));
    end
    foreach (data_bits[i]) begin
      group_flips.push_back(27'd1 << data_bits[i]);
      group_offsets.push_back(0);
    end
    group_flips.push_back((27'd1 << 19) | (27'd1 << (s % 9)));
    group_offsets.push_back(0);
    group_flips.push_back(27'd1 << (9 + s % 10));
    group_offsets.push_back(7'(1 << (s % 7)));
    for (int v = 127; v > 0 && no_column == 0; v--) begin
      bit named = $countones(v) == 1;
      for (int i = 0; i < 27; i++)
        if (group_column(i) == 7'(v))
          named = 1;
      if ($countones(v) % 2 == 1 && !named)
        no_column = 7'(v);
    end
    group_flips.push_back(0);
    group_offsets.push_back(no_column);
    groups = group_flips.size();

    reg_write(slice_address(s, 12'h800 + 2 * 300), stored[31:0]);
    foreach (copy_checks[i]) begin
      reg_write(slice_address(s, 12'h081), (i < groups ? 32'h300 : 32'h200) | 32'(copy_checks[i]));
      if (i < groups) begin
        bit [26:0] entry = {7'd0, 1'b1, 10'd1, 9'd60};
        for (int r = 0; r < 128; r++)
          if (group_check({7'(r), entry[19:0]}) == (copy_checks[i] ^ group_offsets[i]))
            entry[26:20] = 7'(r);
        reg_write(slice_address(s, 12'h400 + 30 + i), 32'(entry ^ group_flips[i]));
      end
      reg_write(slice_address(s, 12'h801 + 2 * (300 + i)), 32'(stored[56:32]));
    end
    write_group(s, 60, 300, copy_checks.size());

    // bits 36 to 56 never reach a copy, so their correction is read back
    for (int b = 36; b < 57; b++)
      if (entry_of_bit[b] >= 0)
        reg_check(slice_address(s, 12'h801 + 2 * entry_of_bit[b]));
  endtask

  task automatic test_ecc();
    int groups;
    for (int s = 0; s < 8; s++) begin
      write_pkey(s, 0, 16'hFFFF);
      write_copy(s, 60, 16'h0600 + 16'(s), 16'h0700 + 16'(s), 4'(s));
      ecc_errors(s, groups);
      reg_check(slice_address(s, 12'h081));
    end
    for (int r = 0; r < 2; r++) begin
      for (int g = 30; g < 30 + groups; g++)
        send(g, length_for_beats(rand_range(1, 3)));
      send(60, length_for_beats(1 + r));
    end
    wait_idle();
    check_counters();

    // reads return corrected data and count no errors
    for (int s = 0; s < 8; s++) begin
      reg_check(slice_address(s, 12'h400 + 30));
      reg_check(slice_address(s, 12'h400 + 37));
      reg_check(slice_address(s, 12'h800 + 2 * 300));
      reg_write(slice_address(s, 12'h080), 32'h3F);
      reg_check(slice_address(s, 12'h080));
      for (int a = 12'h093; a <= 12'h096; a++)
        reg_check(slice_address(s, a));
    end
  endtask

  task automatic test_backpressure();
    setup_basic();
    random_traffic(descriptors, 1, 3, 1, 66);
    random_traffic(descriptors / 2, 1, 3, 1, 3);
    wait_idle();
    check_counters();
  endtask

  task automatic test_handles();
    setup_basic();
    // reuse at one, three and seven cycles, then offers every cycle until the handle is taken again
    send(3, length_for_beats(66), 16'hFFFF, 9);
    send(1, length_for_beats(2), 16'hFFFF, 9, 1);
    send(1, length_for_beats(2), 16'hFFFF, 9, 2);
    send(1, length_for_beats(2), 16'hFFFF, 9, 4);
    send(1, length_for_beats(2), 16'hFFFF, 9, 1, 1);
    wait_idle();
    // zero-count descriptors at full rate on low handles while a high handle frees
    pool_low = 0;
    pool_high = 63;
    send(2, length_for_beats(40), 16'hFFFF, 127);
    for (int i = 0; i < 400; i++) begin
      if (i % 7 == 3)
        send(1, length_for_beats(1), 16'hFFFF, 127);
      else
        send(900, 14);
    end
    wait_idle();
    pool_low = 0;
    pool_high = 127;
    check_counters();
    check_handles(0, 15);
    check_handles(120, 127);
  endtask

  // Tables are written in entries that the traffic in flight does not use, so every copy has one outcome
  task automatic test_cfg_traffic();
    setup_basic();
    for (int s = 0; s < 8; s++) begin
      write_pkey(s, 4, 16'h8044);
      write_sl2vl(s, 14, 3);
    end
    background = 1;
    for (int s = 7; s >= 0; s--) begin
      write_copy(s, 200, 16'hC000 + 16'(s), 16'hD000 + 16'(s), 4'hE);
      write_group(s, 512 + s, 200, 1);
      write_group(s, 1000, 200, 1);
      write_sl2vl(s, 14, 12 - s);
      reg_check(slice_address(s, 12'h400 + 512 + s));
      reg_check_counting(16'h0004);
      reg_check_counting(16'h0005);
    end
    background = 0;
    for (int i = 0; i < 40; i++)
      send(1000, length_for_beats(1 + i % 3));
    for (int i = 0; i < 16; i++)
      send(512 + i % 8, length_for_beats(2));
    background = 1;
    for (int s = 0; s < 8; s++) begin
      write_pkey(s, 5, 16'h0077);
      write_group(s, 1001, 200, 1);
      reg_check(slice_address(s, 12'h400 + 1001));
    end
    background = 0;
    for (int i = 0; i < 16; i++)
      send(1001, length_for_beats(1), 16'h8077);
    wait_idle();

    // Group accesses while a zero-count descriptor arrives in every cycle. Group 1002 holds a copy
    // that no descriptor asks for, so a descriptor that met the access in the SRAM would show it.
    for (int s = 0; s < 8; s++)
      write_group(s, 1002, 200, 1);
    background_zero = 1;
    for (int s = 7; s >= 0; s -= 2) begin
      write_group(s, 1002, 200, 1, 1, s);
      reg_check(slice_address(s, 12'h400 + 1002));
    end
    background_zero = 0;
    wait_idle();
    check_counters();
  endtask

  // Background traffic keeps a few descriptors queued at all times
  initial begin
    background = 0;
    background_zero = 0;
    forever begin
      @(posedge core_clk);
      if (background && desc_queue.size() < 4)
        mixed_traffic(4);
      if (background_zero && desc_queue.size() < 4)
        for (int i = 0; i < 4; i++)
          send(900, 14);
    end
  end

  // copies in groups 1 to 3 and zero-count descriptors, so desc_valid stays high
  function automatic void mixed_traffic(int count);
    for (int i = 0; i < count; i++) begin
      if (i % 2 == 0)
        send(900, 14);
      else
        send(rand_range(1, 3), length_for_beats(rand_range(1, 8)));
    end
  endfunction

  // A group write offered during the initialization after a core reset, then a register-port reset
  // of four cycles while it waits. Mode 0 puts the port reset inside the initialization, where no
  // access is taken, and the write must never be performed. Mode 1 starts it once the
  // initialization has ended, after the core has taken the write, and the write must take effect
  // with its acknowledge lost. Mode 2 starts it lead cycles before the initialization is expected
  // to end, so that the core takes the write as the port reset takes effect and still holds it when
  // the port leaves reset; the write is then performed whole or not at all. In every mode a read
  // of the identification in the first cycle after the port reset must answer that read.
  task automatic group_write_across_port_reset(int mode, int group, bit [31:0] value, int lead = 0);
    bit [31:0] data;
    bit [31:0] id;
    int status;
    int id_status;
    fork
      core_reset(20);
      begin
        @(posedge core_rst_n);
        repeat (60) @(posedge core_clk);
        u_cfg.access(1, slice_address(2, 12'h400 + group), value, data, status);
      end
      begin
        @(posedge core_rst_n);
        repeat (2) @(posedge core_clk);
        if (mode == 1)
          wait_ready();
        else if (mode == 2)
          while (cycle < release_cycle + init_cycles_seen - lead)
            @(posedge core_clk);
        else
          repeat (150) @(posedge core_clk);
        @(posedge cfg_clk);
        #0.2;
        cfg_rst_n = 0;
        repeat (4) @(posedge cfg_clk);
        #0.2;
        cfg_rst_n = 1;
        u_cfg.access(0, 16'h0000, 0, id, id_status, 1);
      end
    join
    if (id_status != 0 || id != 32'h4D435200)
      fail($sformatf("identification read in the first cycle after a register-port reset (group write, mode %0d) gave %08h (status %0d)",
                     mode, id, id_status));
    if (status == 0 && mode == 0)
      fail("group write acknowledged across a register-port reset in the initialization");
    if (mode == 2) begin
      reg_read(slice_address(2, 12'h400 + group), data);
      $display("group write with a register-port reset %0d cycles before the initialization ends: %s",
               lead, data == value ? "performed" : "not performed");
      if (data == value)
        model.write(slice_address(2, 12'h400 + group), value);
      else if (data != 0)
        fail($sformatf("group write cut by a register-port reset left %08h (performed in part)", data));
    end else begin
      if (mode == 1)
        model.write(slice_address(2, 12'h400 + group), value);
      reg_check(slice_address(2, 12'h400 + group));
    end
  endtask

  // An identification read with a core reset asserted offset core cycles after its request. Every
  // acknowledge must carry the identification, and the register monitor bounds one that comes in
  // the reset. The next read checks that no stale acknowledge is left behind.
  task automatic id_read_across_core_reset(int offset, inout int earlier, inout int in_reset, inout int later);
    bit [31:0] data;
    int status;
    realtime fall_time;
    fork
      u_cfg.access(0, 16'h0000, 0, data, status);
      begin
        @(posedge cfg_req);
        #(offset * core_period);
        core_rst_n = 0;
        fall_time = $realtime;
        repeat (20) @(posedge core_clk);
        #(core_period * 0.6);
        core_rst_n = 1;
      end
    join
    wait_ready();
    if (status != 0 || data != 32'h4D435200)
      fail($sformatf("identification read with a core reset %0d cycles after its request gave %08h (status %0d)",
                     offset, data, status));
    if (ack_seen_time < fall_time)
      earlier++;
    else if (ack_seen_time < ready_time)
      in_reset++;
    else
      later++;
    reg_check(slice_address(2, 12'h800));
  endtask

  // A copy entry committed with a core reset asserted offset core cycles from where the commit's
  // acknowledge is expected. A commit repeated after the reset must use the staged lower word.
  task automatic copy_commit_across_core_reset(int offset, realtime ack_latency, bit [31:0] lower, bit [24:0] upper);
    bit [31:0] data;
    int status;
    reg_write(slice_address(4, 12'h800 + 2 * 37), lower);
    fork
      u_cfg.access(1, slice_address(4, 12'h801 + 2 * 37), 32'(upper), data, status);
      begin
        @(posedge cfg_req);
        #(ack_latency + offset * core_period);
        core_rst_n = 0;
        repeat (20) @(posedge core_clk);
        #(core_period * 0.6);
        core_rst_n = 1;
      end
    join
    if (status != 0)
      fail($sformatf("copy commit with a core reset %0d cycles from its acknowledge not acknowledged (status %0d)",
                     offset, status));
    else
      model.write(slice_address(4, 12'h801 + 2 * 37), 32'(upper));
    wait_ready();
    reg_check(slice_address(4, 12'h800 + 2 * 37));
    reg_check(slice_address(4, 12'h801 + 2 * 37));
  endtask

  task automatic resets_across_accesses();
    bit [31:0] data;
    int status;
    int earlier = 0;
    int in_reset = 0;
    int later = 0;
    realtime start;
    realtime ack_latency;
    int commit_offsets [] = '{-22, -17, -16, -15, -14, -13, -6, 2};
    int read_offsets [] = '{0, 2, 4, 6, 8, 9, 10, 11, 12, 14, 16, 18, 20};

    group_write_across_port_reset(0, 322, 32'h0008_0B06);
    group_write_across_port_reset(1, 321, 32'h0553_0A05);
    group_write_across_port_reset(2, 323, 32'h0008_0C07, 16);
    group_write_across_port_reset(2, 324, 32'h0008_0D08, 18);

    foreach (read_offsets[i])
      id_read_across_core_reset(read_offsets[i], earlier, in_reset, later);
    $display("identification read across a core reset, offsets 0 to 20: acknowledged before it %0d, in it %0d, after it %0d",
             earlier, in_reset, later);

    // commit latency, request to acknowledge, without a reset
    reg_write(slice_address(4, 12'h800 + 2 * 37), 32'h3700_0037);
    fork
      u_cfg.access(1, slice_address(4, 12'h801 + 2 * 37), 32'h0AB_CDEF, data, status);
      begin
        @(posedge cfg_req);
        start = $realtime;
        @(posedge cfg_ack);
        ack_latency = $realtime - start;
      end
    join
    model.write(slice_address(4, 12'h801 + 2 * 37), 32'h0AB_CDEF);
    foreach (commit_offsets[i])
      copy_commit_across_core_reset(commit_offsets[i], ack_latency, 32'hC0DE_0000 + 32'(i * 4097), 25'h1A5_0000 + 25'(i));
  endtask

  task automatic test_resets();
    bit [31:0] data;
    int status;
    setup_basic();

    // core reset in mid-copy, with reads outstanding, and a register write pending across it
    random_traffic(40, 2, 3, 60, 66);
    begin
      int waited = 0;
      while (waited < 3000 && !(read_pipe[0].size() > 0 && read_pipe[7].size() > 0 && mac_beat[3] > 4)) begin
        @(posedge core_clk);
        waited++;
      end
      if (waited == 3000)
        fail("no copy in progress for the core reset");
    end
    fork
      begin
        u_cfg.access(1, slice_address(7, 12'h00A), 32'h1_8ABC, data, status);
        if (status != 0)
          fail("register write pending across a core reset was not acknowledged");
      end
      begin
        @(posedge cfg_clk);
        @(posedge cfg_clk);
        core_reset(24);
        // offered during the initialization, taken in its first cycle
        send(900, 14);
      end
    join
    // performed after the reset, against reset values
    model.write(slice_address(7, 12'h00A), 32'h1_8ABC);
    wait_ready();
    measure = 1;
    reg_check(slice_address(7, 12'h00A));
    reg_check(slice_address(7, 12'h000));
    setup_basic(0);
    random_traffic(30, 1, 3, 1, 66);
    wait_idle();
    check_counters();

    // access in the first register-port cycle after a core reset ends: a group-table write
    random_traffic(30, 2, 3, 30, 66);
    repeat (200) @(posedge core_clk);
    #(core_period * 0.3);
    core_rst_n = 0;
    repeat (20) @(posedge core_clk);
    @(posedge cfg_clk);
    #0.3;
    core_rst_n = 1;
    u_cfg.access(1, slice_address(5, 12'h400 + 77), 32'h0008_0600, data, status, 1);
    if (status != 0)
      fail("group write in the first cycle after a core reset was not acknowledged");
    model.write(slice_address(5, 12'h400 + 77), 32'h0008_0600);
    if (core_init || core_in_reset)
      fail("group write acknowledged before the initialization ended");
    reg_check(slice_address(5, 12'h400 + 77));
    setup_basic(0);
    send(77, length_for_beats(5));
    random_traffic(30, 1, 3, 1, 66);

    // register-port reset in mid-access, during traffic
    fork
      begin
        u_cfg.access(1, slice_address(3, 12'h005), 32'h1_0055, data, status);
      end
      begin
        @(posedge cfg_clk);
        @(posedge cfg_clk);
        @(posedge cfg_clk);
        #0.2;
        cfg_rst_n = 0;
      end
    join
    if (status != 1)
      fail("register-port reset did not cut the access (acknowledged too early to test)");
    repeat (6) @(posedge cfg_clk);
    #0.2;
    cfg_rst_n = 1;
    // a write in the first cycle after it, then the value read back
    u_cfg.access(1, slice_address(3, 12'h006), 32'h1_0066, data, status, 1);
    if (status != 0)
      fail("write in the first cycle after a register-port reset was not acknowledged");
    else
      model.write(slice_address(3, 12'h006), 32'h1_0066);
    reg_read(slice_address(3, 12'h005), data);
    if (data != 0 && data != 32'h1_0055)
      fail($sformatf("write cut by a register-port reset left %08h (performed in part)", data));
    model.write(slice_address(3, 12'h005), data);
    reg_check(slice_address(3, 12'h006));

    // reset in mid-read, then a read in the first cycle after it
    fork
      u_cfg.access(0, slice_address(3, 12'h006), 0, data, status);
      begin
        @(posedge cfg_clk);
        @(posedge cfg_clk);
        #0.2;
        cfg_rst_n = 0;
      end
    join
    repeat (5) @(posedge cfg_clk);
    #0.2;
    cfg_rst_n = 1;
    u_cfg.access(0, 16'h0000, 0, data, status, 1);
    if (status != 0 || data != 32'h4D435200)
      fail($sformatf("read of the identification in the first cycle after a register-port reset gave %08h (status %0d)",
                     data, status));
    wait_idle();
    check_counters();

    resets_across_accesses();
    reg_check(16'h0004);
    reg_check(16'h0005);
  endtask

  task automatic test_random();
    setup_basic();
    for (int s = 0; s < 8; s++)
      write_pkey(s, 1 + s, 16'h0100 + 16'(s));
    for (int i = 0; i < descriptors; i++) begin
      int kind = rand_range(0, 19);
      if (kind < 14)
        send(rand_range(1, 3), length_for_beats(rand_range(1, 66)),
             rand_range(0, 3) == 0 ? 16'h8100 + 16'(rand_range(0, 9)) : 16'hFFFF);
      else if (kind < 16)
        send(rand_range(0, 3), rand_range(0, 200));
      else
        send(900, 14);
    end
    wait_idle();
    check_counters();
  endtask

  // END OF RUN
  task automatic finish_run();
    real lowest = 1.0e9;
    if (test == "workload" || test == "seam") begin
      for (int s = 0; s < 8; s++) begin
        real rate = 0.0;
        if (first_beat_cycle[s] >= 0 && last_beat_cycle[s] > first_beat_cycle[s])
          rate = beats_sent[s] * 512.0 / ((last_beat_cycle[s] - first_beat_cycle[s] + 1) * core_period);
        if (rate < lowest)
          lowest = rate;
      end
      // the figures come from the sustained workload alone
      if (test == "workload") begin
        $display("FIGURE egress_gbps %0.1f", lowest);
        $display("FIGURE copy_gap_cycles %0d", copy_gap_max);
      end else
        $display("lowest slice rate %0.1f Gb/s, longest gap between copies %0d cycles", lowest, copy_gap_max);
    end
    $display("FIGURE cycles %0d", cycle);
    $display("run %s: %0d descriptors, %0d took a handle, copies per slice %0d %0d %0d %0d %0d %0d %0d %0d",
             test, desc_count, taken_count, copies_seen[0], copies_seen[1], copies_seen[2], copies_seen[3],
             copies_seen[4], copies_seen[5], copies_seen[6], copies_seen[7]);
    $display("most reads outstanding %0d, longest register access %0d cfg_clk cycles, initialization %0d cycles, worst free wait beyond bound %0d",
             max_outstanding, u_cfg.longest_access, init_cycles_seen, max_free_wait);
    if (model.unpredictable != 0)
      fail($sformatf("%0d predictions rest on cases the specification leaves open", model.unpredictable));
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors, first: %s", errors, first_error);
      $error("bench failed");
    end
    $finish(0);
  endtask

  task automatic self_check();
    bit [15:0] crc = 16'hFFFF;
    bit [15:0] crc_bitwise = 16'hFFFF;
    // figures from a bit-serial model of the VCRC
    for (int i = 0; i < 12; i++)
      crc = vcrc_step(crc, 8'(i));
    if ((crc ^ 16'hFFFF) != 16'hC8E0)
      fail($sformatf("VCRC of bytes 0 to 11 is %04h, expected c8e0", crc ^ 16'hFFFF));
    crc = 16'hFFFF;
    for (int i = 0; i < 9; i++)
      crc = vcrc_step(crc, 8'h31 + 8'(i));
    if ((crc ^ 16'hFFFF) != 16'h0A3D)
      fail($sformatf("VCRC of \"123456789\" is %04h, expected 0a3d", crc ^ 16'hFFFF));
    crc = 16'hFFFF;
    for (int i = 0; i < 62; i++) begin
      crc = vcrc_step(crc, 8'hA5);
      crc_bitwise = vcrc_step_bitwise(crc_bitwise, 8'hA5);
    end
    if ((crc ^ 16'hFFFF) != 16'h4BEC || crc != crc_bitwise)
      fail($sformatf("VCRC of 62 bytes of a5 is %04h, expected 4bec", crc ^ 16'hFFFF));
  endtask

  // SEQUENCE
  initial begin
    // The design's own assertions judge nothing until the reset has reached every flop, which
    // matters from a random start.
    $assertoff;
    core_rst_n = 0;
    cfg_rst_n = 0;
    scan_en = 0;
    scan_mode = 0;
    scan_in = '0;
    desc_valid <= 0;
    desc_group <= '0;
    desc_handle <= '0;
    desc_length <= '0;
    desc_pkey <= '0;
    sb_credit <= '0;
    sb_rd_valid <= '0;
    sb_rd_data <= '0;
    axis_tready <= '0;
    errors = 0;
    first_error = "";
    cycle = 0;
    held_handles = 0;
    max_free_wait = 0;
    returns_seen = 0;
    ready_time = 0;
    desc_queue.delete();
    desc_presenting = 0;
    desc_current = '{default: 0};
    pool_low = 0;
    pool_high = 127;
    pool_next = 0;
    last_accept_cycle = 0;
    desc_count = 0;
    taken_count = 0;
    max_outstanding = 0;
    copy_gap_max = 0;
    drop_gap_check = 0;
    drop_gaps_checked = 0;
    drop_gap_last = 0;
    measure = 0;
    mac_stall = 0;
    core_in_reset = 0;
    core_init = 0;
    core_quiet = 0;
    quiet_reported = '0;
    reset_cycle = 0;
    release_cycle = 0;
    init_cycles_seen = 0;
    core_fall_time = 0;
    ack_seen_time = 0;
    cfg_reset_age = 0;
    cfg_ack_before = 0;
    for (int h = 0; h < 128; h++) begin
      busy[h] = 0;
      accept_cycle[h] = 0;
      remaining[h] = 0;
      inflight[h] = 0;
      has_drops[h] = 0;
      last_data_cycle[h] = 0;
      desc_seed[h] = 0;
    end
    for (int s = 0; s < 8; s++) begin
      starve_left[s] = 0;
      ready_left[s] = 0;
      first_beat_cycle[s] = -1;
      last_beat_cycle[s] = 0;
      beats_sent[s] = 0;
      copies_seen[s] = 0;
      last_copy_end[s] = -1;
      credits_unused[s] = 0;
      read_pipe[s].delete();
      data_driven[s] = 0;
      mac_beat[s] = 0;
      hold_pending[s] = 0;
    end
    model = new();

    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if (!$value$plusargs("latency=%d", latency))
      latency = 5;
    if (!$value$plusargs("seed=%d", run_seed))
      run_seed = 1;
    rng_state = mix32(run_seed + 32'h5EED);
    if (rng_state == 0)
      rng_state = 1;
    latency_jitter = 0;
    ready_mode = 0;
    credit_mode = 0;
    rate_check = 1;
    descriptors = 120;
    watchdog_ns = 100000.0;
    case (test)
      "backpressure": begin
        latency_jitter = 1;
        ready_mode = 2;
        credit_mode = 2;
        rate_check = 0;
        descriptors = 60;
      end
      "random": begin
        latency_jitter = 1;
        ready_mode = 1;
        credit_mode = 1;
        rate_check = 0;
        descriptors = 150;
      end
      "seam": descriptors = 60;
      "ecc": watchdog_ns = 160000.0;
      "cfg_traffic": descriptors = 80;
      default: ;
    endcase
    void'($value$plusargs("descriptors=%d", descriptors));
    if (latency < 4 || latency > 6)
      fail($sformatf("latency %0d outside 4 to 6", latency));
    $display("run %s: latency %0d%s, core_clk %0.3f ns, seed %0d", test, latency, latency_jitter ? " (4 to 6)" : "",
             core_period, run_seed);
    self_check();

    // both resets from time zero, released apart
    repeat (24) @(posedge core_clk);
    $asserton;
    @(posedge cfg_clk);
    #0.4;
    cfg_rst_n = 1;
    repeat (3) @(posedge core_clk);
    #(core_period * 0.6);
    core_rst_n = 1;
    send(900, 14);
    wait_ready();

    case (test)
      "workload": test_workload();
      "seam": test_seam();
      "lengths": test_lengths();
      "partition": test_partition();
      "ecc": test_ecc();
      "backpressure": test_backpressure();
      "handles": test_handles();
      "cfg_traffic": test_cfg_traffic();
      "resets": test_resets();
      "random": test_random();
      default: fail($sformatf("unknown test %s", test));
    endcase
    check_written_tables();
    finish_run();
  end

endmodule
