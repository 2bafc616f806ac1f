source flow/lib/stage.tcl
source flow/lib/corners.tcl
source flow/lib/macros.tcl
source flow/lib/checks.tcl
source flow/lib/figures.tcl
source flow/lib/clock.tcl
source flow/mcr_top/setup.tcl
source flow/mcr_top/corners.tcl
source flow/mcr_top/port_buffers.tcl

set corners {ss ff}
set ::clock_tree_built 1
open_top_corners 3_cts $corners
set_wire_rc -clock -layer M5

# GLOBAL ROUTE
# Signals on M2 to M7. Over the slices only M7 is free, and the band above them is 30.78 um tall.
# The router gets every track. Any overflow left is written to the congestion reports only, and
# nothing in the flow judges it before detailed routing.
# Clocks take M5 to M7, as their estimate assumed. On M2 to M7 the routed tree came 150 ps later
# than estimated at the band's registers, and hold missed by 52 ps at both corners.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M5-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.0
global_route -allow_congestion -congestion_report_file $reports/groute_congestion.rpt -verbose

# TIMING ON THE GLOBAL ROUTES
estimate_parasitics -global_routing
read_constraints $::env(FLOW_SDC)
report_corner_paths groute_before $corners
file delete $reports/groute_before.txt
write_corner_figures $reports/groute_before.txt $corners

# REPAIR
set slew_margin  30
set cap_margin   20
set setup_margin 5
set hold_margin  5
global_route -start_incremental
# Repair must time the global routes, as the reports above do.
estimate_parasitics -global_routing
# Extraction reads the band's long nets slower than the estimates: the first routed top missed the
# 320 ps slew limit by up to 260 ps on the ring's return from slice 7, so repair keeps a margin.
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin
# Global routes read the stream ports' hold at FF up to 40 ps worse than the last extracted layout
# did, so their nets wait for the repair on extracted wires.
set stream_nets [get_nets [stream_port_nets]]
set_dont_touch $stream_nets
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 40
unset_dont_touch $stream_nets
detailed_placement
global_route -end_incremental -congestion_report_file $reports/groute_congestion_final.rpt

# REPORTS
estimate_parasitics -global_routing
report_corner_paths groute $corners
write_figures $reports/groute_figures.txt
write_corner_figures $reports/groute_figures.txt $corners
foreach corner $corners {
    report_clock_skew -corner $corner >> $reports/groute_figures.txt
    report_clock_latency -corner $corner >> $reports/groute_figures.txt
}
report_slice_clock_balance $reports/groute_figures.txt $corners

run_flow_checks {R0}
save_stage 4_groute
