source flow/lib/stage.tcl
source flow/lib/corners.tcl
source flow/lib/macros.tcl
source flow/lib/checks.tcl
source flow/lib/figures.tcl
source flow/lib/clock.tcl
source flow/lib/scan_order.tcl
source flow/lib/port_buffers.tcl
source flow/mcr_slice/setup.tcl

set corners {ss ff}
open_stage_corners 2_place $corners

# PORT BUFFERS
# The clock and the test enables, which hold their value in each mode, keep their nets.
buffer_logic_ports BUFx4f_ASAP7_75t_L {core_clk scan_en scan_mode}

# CLOCK TREE
# Clock wires are estimated on M5, where the tree's trunks run, instead of the platform's
# average over the lower layers, which is nearly three times as resistive.
set_wire_rc -clock -layer M5
set sram_clock_pins [detach_macro_clock_pins]

set clock_buffer   BUFx12f_ASAP7_75t_L
set clock_max_skew 30
clock_tree_synthesis -root_buf $clock_buffer -buf_list [list $clock_buffer] -no_inverters \
    -max_skew $clock_max_skew

attach_macro_clock_pins $sram_clock_pins $clock_buffer

# SCAN ORDER
set scan_chains 16
reorder_scan_chains $scan_chains
estimate_parasitics -placement

# Port budgets count from the tree's mean arrival once the tree stands.
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)

# TIMING REPAIR
# The setup margin covers what routing adds. The hold margin covers the few ps by which hold
# inside the slice reads worse in timing across both levels than alone; it is kept small because
# the shift paths between two leaves of the tree sit just above zero and each takes a buffer.
# The SRAM inputs ask about 50 ps of hold at every corner, and the hold room beside their pins
# takes those buffers.
set setup_margin 10
set hold_margin  5
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 40
detailed_placement

# REPORTS
estimate_parasitics -placement
set stream [open $reports/cts_clock.rpt w]
puts $stream [report_port_tree core_clk]
puts $stream [report_port_tree scan_en]
puts $stream [report_port_tree rst_n]
close $stream
foreach corner $corners {
    report_clock_skew -corner $corner >> $reports/cts_clock.rpt
    report_clock_latency -corner $corner >> $reports/cts_clock.rpt
}
report_cts -out_file $reports/cts_tree.rpt
report_corner_paths cts $corners
write_figures $reports/cts_figures.txt
write_corner_figures $reports/cts_figures.txt $corners
puts [exec cat $reports/cts_clock.rpt]

run_flow_checks {R0 MY}
save_stage 3_cts
