// Resets a placed netlist from an unknown state with quiet inputs and checks that no control output is unknown afterwards.
module xcheck_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime PERIOD  = 0.909ns;
  localparam int  RESET_CYCLES = 16;
  localparam int  AFTER_CYCLES = 600;

  logic core_clk = 1'b0;

`ifdef LEVEL_TOP
  `include "mcr_top_ports.svh"
  mcr_top dut (.*);

  localparam realtime CFG_PERIOD = 5ns;

  initial cfg_clk = 1'b0;
  always #(CFG_PERIOD / 2) cfg_clk = ~cfg_clk;
`else
  `include "mcr_slice_ports.svh"
  mcr_slice dut (.*);
`endif

  always #(PERIOD / 2) core_clk = ~core_clk;

  // CONTROL OUTPUTS
  // Valid, ready, stall, acknowledge and the ring's transfer kind. The payloads that a valid
  // qualifies (data, address, handle, beat, count, keep, last) and the scan outputs are left out.
  // Outputs marked quiet must also be low in reset, because no port takes a transfer then.
  typedef struct {
    string name;
    logic  value;
    bit    quiet;
  } control_t;

  function automatic void sample(ref control_t controls[$]);
`ifdef LEVEL_TOP
    controls = '{
      '{"desc_ready", desc_ready, 1'b1},
      '{"free_valid", free_valid, 1'b1},
      '{"cfg_ack", cfg_ack, 1'b1}
    };
    for (int slice = 0; slice < 8; slice++) begin
      controls.push_back('{$sformatf("sb_ready[%0d]", slice), sb_ready[slice], 1'b1});
      controls.push_back('{$sformatf("sb_req_valid[%0d]", slice), sb_req_valid[slice], 1'b1});
      controls.push_back('{$sformatf("axis_tvalid[%0d]", slice), axis_tvalid[slice], 1'b1});
    end
`else
    controls = '{
      '{"bcast_stall", bcast_stall, 1'b0},
      '{"cnt_valid", cnt_valid, 1'b1},
      '{"rel_valid", rel_valid, 1'b1},
      '{"ring_out_valid", ring_out_valid, 1'b1},
      '{"ring_out_resp", ring_out_resp, 1'b0},
      '{"ring_out_write", ring_out_write, 1'b0},
      '{"sb_ready", sb_ready, 1'b1},
      '{"sb_req_valid", sb_req_valid, 1'b1},
      '{"axis_tvalid", axis_tvalid, 1'b1}
    };
`endif
  endfunction

  // RESET AND CHECK
  // The outputs are checked from the last reset cycle on, on every falling edge.
  initial begin
    control_t controls[$];
    int unknown_at_start;
    int unknown;
    int active_in_reset;
    int first_unknown_cycle;
    string first_unknown;
    string active;
    int ready_cycle;
    unknown_at_start = 0;
    unknown = 0;
    active_in_reset = 0;
    first_unknown_cycle = -1;
    ready_cycle = -1;

    // Before the first clock edge the netlist must still be unknown, or the check proves nothing.
    #(PERIOD / 4);
    sample(controls);
    foreach (controls[index]) begin
      unknown_at_start += $isunknown(controls[index].value);
    end

    for (int cycle = 0; cycle < RESET_CYCLES + AFTER_CYCLES; cycle++) begin
      @(negedge core_clk);
      if (cycle == RESET_CYCLES) begin
`ifdef LEVEL_TOP
        core_rst_n = 1'b1;
        cfg_rst_n = 1'b1;
`else
        rst_n = 1'b1;
`endif
      end
      if ((|sb_ready) === 1'b1 && ready_cycle < 0) begin
        ready_cycle = cycle;
      end
      if (cycle >= RESET_CYCLES - 1) begin
        sample(controls);
        foreach (controls[index]) begin
          if ($isunknown(controls[index].value)) begin
            if (unknown == 0) begin
              first_unknown_cycle = cycle;
              first_unknown = controls[index].name;
            end
            unknown++;
          end
          if (cycle == RESET_CYCLES - 1 && controls[index].quiet && controls[index].value !== 1'b0) begin
            active = {active, " ", controls[index].name};
            active_in_reset++;
          end
        end
      end
    end

    if (unknown_at_start == 0) begin
      $error("x check: the control outputs are known before the first clock edge; the run is not four-state");
    end else if (unknown != 0) begin
      $error("x check: %0d unknown samples of control outputs, the first %s in cycle %0d (reset released in cycle %0d)",
             unknown, first_unknown, first_unknown_cycle, RESET_CYCLES);
    end else if (active_in_reset != 0) begin
      $error("x check: outputs not low in reset:%s", active);
    end else begin
      $display("x check: PASS, %0d control outputs known for %0d cycles from the last reset cycle on, %0d unknown before the first edge; sb_ready rose in cycle %0d",
               controls.size(), AFTER_CYCLES + 1, unknown_at_start, ready_cycle);
    end
    $finish;
  end

endmodule
