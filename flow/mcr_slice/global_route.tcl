source flow/lib/stage.tcl
source flow/lib/corners.tcl
source flow/lib/macros.tcl
source flow/lib/checks.tcl
source flow/lib/figures.tcl
source flow/mcr_slice/setup.tcl

set corners {ss ff}
set ::clock_tree_built 1
open_stage_corners 3_cts $corners
set_wire_rc -clock -layer M5

# GLOBAL ROUTE
# Signals and clocks on M2 to M6, as the floorplan set them; M1 is left to the cells' pins. M2
# and M3 carry the pin access of a dense standard-cell area, so they give up some capacity.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M2-$max_routing_layer
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-$max_routing_layer 0.15
global_route -congestion_report_file $reports/groute_congestion.rpt -verbose

# TIMING ON THE GLOBAL ROUTES
# The constraints are read again on these wires, so that the port budgets follow the tree's mean
# arrival as the routes give it.
estimate_parasitics -global_routing
read_constraints $::env(FLOW_SDC)
report_corner_paths groute_before $corners
file delete $reports/groute_before.txt
write_corner_figures $reports/groute_before.txt $corners

# REPAIR
# Repairs change a few hundred cells at most here; the routes follow them incrementally.
set setup_margin 5
set hold_margin  5
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 40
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

run_flow_checks {R0 MY}
save_stage 4_groute
