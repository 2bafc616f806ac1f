source flow/lib/stage.tcl
source flow/lib/corners.tcl
source flow/lib/macros.tcl
source flow/lib/checks.tcl
source flow/lib/figures.tcl
source flow/lib/clock.tcl
source flow/mcr_top/setup.tcl
source flow/mcr_top/corners.tcl

set corners {ss ff}
set ::clock_tree_built 1
open_top_corners 4_groute $corners
estimate_parasitics -global_routing
read_constraints $::env(FLOW_SDC)

# DETAILED ROUTE
# Signals on M2 to M7; M8 and M9 carry only the power straps. A route that has not closed within
# the hour is stopped with its violations left.
set route_time_limit 3600
detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
    -droute_time_limit $route_time_limit -output_drc $reports/route_drc.rpt -verbose 1

# ANTENNAS
set antenna_violations [check_antennas -report_file $reports/antenna.rpt]
if {$antenna_violations > 0} {
    repair_antennas -ratio_margin 10
    detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
        -droute_time_limit $route_time_limit -output_drc $reports/route_drc.rpt -verbose 1
    set antenna_violations [check_antennas -report_file $reports/antenna.rpt]
}

# SLICE CLOCK PINS
# The clock step set the slice pins by estimated wires, against which the routed wires move them
# by up to 40 ps. On the extracted wires, delay buffers are added before each slice's own clock
# buffer or taken out to bring its pin back to the target, and the changed nets are routed again.
# The repair below then sees the clocks as they stay.
set extraction_rules $::env(PLATFORM_DIR)/rcx_patterns.rules
extract_parasitics -ext_model_file $extraction_rules
write_spef $build/route_clock.spef
read_spef $build/route_clock.spef
read_constraints $::env(FLOW_SDC)
lassign [slice_clock_target $slice_master ss [slice_port_latency SS]] count mean target
puts [format "clock: %d top registers meet the slices at %.1f ps on mean at SS; slice pin target %.1f ps" $count $mean $target]
global_route -start_incremental
adjust_slice_clock_pads $slice_master ss $target $slice_pad_buffer route
detailed_placement
global_route -end_incremental
detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
    -droute_time_limit $route_time_limit -output_drc $reports/route_drc.rpt -verbose 1
file delete $build/route_clock.spef

# REPAIR ON EXTRACTED WIRES
# The routed wires cost the clock tree's branches to the free-return registers up to 85 ps of skew
# against a path of the reference counts (run U6 kept 5.6 ps with a margin of 5), so setup is
# repaired with a margin of 25 ps.
set setup_margin 25
set hold_margin  5
repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $extraction_rules] \
    -hold_args {-max_buffer_percent 40} \
    -route_args [list -droute_time_limit $route_time_limit]

# The database is saved routed and repaired, without fill; the ECO stage finishes it.
save_stage 5_route
