source flow/lib/stage.tcl
source flow/lib/corners.tcl
source flow/lib/macros.tcl
source flow/lib/checks.tcl
source flow/lib/figures.tcl
source flow/lib/clock.tcl
source flow/lib/scan_order.tcl
source flow/lib/port_buffers.tcl
source flow/mcr_top/port_buffers.tcl
source flow/mcr_top/setup.tcl
source flow/mcr_top/corners.tcl

set corners {ss ff}
open_top_corners 2_place $corners

# PORT BUFFERS
# The clocks and the test enables, which hold their value in each mode, keep their nets. The
# shared-buffer and stream ports, which meet only the slices' pins, get a small buffer each, in
# the band above the slice or in the port strip below it.
buffer_logic_ports BUFx4f_ASAP7_75t_L {core_clk cfg_clk scan_en scan_mode}
buffer_block_ports BUFx2_ASAP7_75t_L 0.5

# CLOCK TREE
# The trunk runs along the band from the middle of the north edge. Each slice's clock pin is a
# sink whose insertion delay the tree builder takes from the slice's timing view, so a slice pin
# is reached about 200 ps before the band's registers. Clock wires are estimated on M5, as in the
# slice.
# The skew limit holds the tree builder's reserve for cells, legalizing and routing as well as the
# skew it builds. Behind the slice views that reserve is about 69 ps, and 82 ps is the limit that
# the builder names as one it can meet.
set_wire_rc -clock -layer M5
set clock_buffer   BUFx12f_ASAP7_75t_L
set clock_max_skew 82
clock_tree_synthesis -root_buf $clock_buffer -buf_list [list $clock_buffer] -no_inverters \
    -max_skew $clock_max_skew

# SLICE CLOCK PINS
# The tree builder balances the slice pins only within its skew limit, which left them 40 ps
# apart. Each slice pin has a buffer of its own, whose input is moved to a point of the tree ahead
# of the target, and delay buffers make up the rest. The target brings the slice's port registers,
# by the slice's own latency to them, to the mean arrival at the top's registers that they meet.
# The route stage sets the delay buffers again on the extracted wires. Port budgets count from the
# tree's mean arrival once the tree stands.
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
lassign [slice_clock_target $slice_master ss [slice_port_latency SS]] count mean target
puts [format "clock: %d top registers meet the slices at %.1f ps on mean at SS; slice pin target %.1f ps" $count $mean $target]
balance_slice_clock_pins $slice_master ss $target $slice_pad_buffer $slice_pad_step $slice_tap_reach $slice_pad_reserve
estimate_parasitics -placement

# SCAN ORDER
# Chains 16 to 18 hold the top's own flops; chains 0 to 15 pass through the slices and keep
# their order. Each chain is ordered by clock leaf, as in the slice, to spare hold buffers on
# the shift paths between leaves.
set leaf_changes_before 0
set leaf_changes_after 0
foreach chain {16 17 18} {
    set in_port "scan_in\[$chain\]"
    lassign [trace_chain $in_port] flops latch
    set head [[[lindex $flops 0] findITerm SI] getNet]
    set ordered [order_by_leaf $flops]
    incr leaf_changes_before [count_leaf_changes $flops]
    incr leaf_changes_after [count_leaf_changes $ordered]

    foreach flop $ordered {
        [$flop findITerm SI] disconnect
    }
    [$latch findITerm D] disconnect
    set previous $head
    foreach flop $ordered {
        [$flop findITerm SI] connect $previous
        set previous [[$flop findITerm QN] getNet]
    }
    [$latch findITerm D] connect $previous

    if {[llength [lindex [trace_chain $in_port] 0]] != [llength $flops]} {
        error "scan chain $chain lost flops in reordering"
    }
}
puts "scan: leaf changes along chains 16 to 18 $leaf_changes_before before reordering, $leaf_changes_after after"
puts "scan: [remove_unloaded_buffers] buffers that fed only scan inputs removed"
estimate_parasitics -placement
read_constraints $::env(FLOW_SDC)

# TIMING REPAIR
# Setup at SS and hold at SS and FF, with the slices timed through their views. The setup margin
# covers what routing adds; the hold margin is the one the slice uses.
set slew_margin  30
set cap_margin   20
set setup_margin 10
set hold_margin  5
# Extraction reads the band's long nets slower than the estimates: the first routed top missed the
# 320 ps slew limit by up to 260 ps on the ring's return from slice 7, so repair keeps a margin.
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 40
detailed_placement

# REPORTS
estimate_parasitics -placement
set stream [open $reports/cts_clock.rpt w]
puts $stream [report_port_tree core_clk]
puts $stream [report_port_tree cfg_clk]
puts $stream [report_port_tree scan_en]
close $stream
foreach corner $corners {
    report_clock_skew -corner $corner >> $reports/cts_clock.rpt
    report_clock_latency -corner $corner >> $reports/cts_clock.rpt
}
report_slice_clock_balance $reports/cts_clock.rpt $corners
report_cts -out_file $reports/cts_tree.rpt
report_corner_paths cts $corners
write_figures $reports/cts_figures.txt
write_corner_figures $reports/cts_figures.txt $corners
puts [exec cat $reports/cts_clock.rpt]

run_flow_checks {R0}
save_stage 3_cts
