// Shifts random patterns through every scan chain of a placed netlist and checks each chain's length, polarity and content.
module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  `include "expect.svh"

  localparam realtime PERIOD = 10ns;
  localparam int  CYCLES = 2 * LONGEST_CHAIN + 256;

  logic core_clk = 1'b0;

`ifdef LEVEL_TOP
  `include "mcr_top_ports.svh"
  mcr_top dut (.*);
  assign cfg_clk = core_clk;
`else
  `include "mcr_slice_ports.svh"
  mcr_slice dut (.*);
`endif

  always #(PERIOD / 2) core_clk = ~core_clk;

  // SHIFT
  // A new bit enters before each rising edge and the scan outputs are sampled late in the low
  // phase, while every lockup latch is open, so a chain of N flops shows a bit N samples later.
  logic [CHAIN_COUNT-1:0] shifted_in [CYCLES];
  logic [CHAIN_COUNT-1:0] shifted_out [CYCLES];

  initial begin
    int seed;
    scan_en = 1'b1;
    scan_mode = 1'b1;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge core_clk);
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        shifted_in[cycle][chain] = 1'($urandom());
      end
      scan_in = shifted_in[cycle];
      #(PERIOD / 2 - 1ns);
      shifted_out[cycle] = scan_out;
    end
    check_chains();
    $finish;
  end

  // CHECK
  // The length is the one delay at which the output repeats the input, in either polarity, over
  // every sample after it; it must agree with the netlist's structure.
  task automatic check_chains();
    int failures;
    failures = 0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      int found_length;
      bit found_inverts;
      int match_count;
      found_length = -1;
      found_inverts = 1'b0;
      match_count = 0;
      for (int delay = 1; delay < CYCLES - 64; delay++) begin
        for (int polarity = 0; polarity < 2; polarity++) begin
          bit same;
          same = 1'b1;
          for (int cycle = delay; cycle < CYCLES; cycle++) begin
            if (shifted_out[cycle][chain] !== (shifted_in[cycle - delay][chain] ^ polarity[0])) begin
              same = 1'b0;
              break;
            end
          end
          if (same) begin
            found_length = delay;
            found_inverts = polarity[0];
            match_count++;
          end
        end
      end
      if (match_count != 1 || found_length != CHAIN_LENGTH[chain] || found_inverts != CHAIN_INVERTS[chain]) begin
        int wrong;
        wrong = 0;
        for (int cycle = CHAIN_LENGTH[chain]; cycle < CYCLES; cycle++) begin
          if (shifted_out[cycle][chain] !== (shifted_in[cycle - CHAIN_LENGTH[chain]][chain] ^ CHAIN_INVERTS[chain])) begin
            wrong++;
          end
        end
        $display("scan chain %0d: FAIL, expected %0d flops %s, found %0s; %0d of %0d samples wrong at the expected length",
                 chain, CHAIN_LENGTH[chain], CHAIN_INVERTS[chain] ? "inverting" : "not inverting",
                 match_count == 1 ? $sformatf("%0d flops %s", found_length, found_inverts ? "inverting" : "not inverting") :
                 $sformatf("%0d matching delays", match_count),
                 wrong, CYCLES - CHAIN_LENGTH[chain]);
        failures++;
      end else begin
        $display("scan chain %0d: ok, %0d flops, %s, %0d bits shifted through", chain, found_length,
                 found_inverts ? "inverting" : "not inverting", CYCLES - found_length);
      end
    end
    if (failures != 0) begin
      $error("scan shift: %0d of %0d chains failed", failures, CHAIN_COUNT);
    end else begin
      $display("scan shift: PASS, %0d chains", CHAIN_COUNT);
    end
  endtask

endmodule
