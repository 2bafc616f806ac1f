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
open_top_corners 5_route $corners

# ECO ON EXTRACTED WIRES
# Repair after routing mends setup and hold only. The whole sign-off runs of the top found one pin
# 6 ps over the 320 ps slew limit at SS, on the scan enable's buffer tree, so slew and capacitance
# are repaired here on the extracted wires, and the nets that change are routed again. The scan
# enable is constant in each mode, and repair passes over a constant net, so its case analysis is
# lifted for this repair; its slew counts all the same.
set extraction_rules $::env(PLATFORM_DIR)/rcx_patterns.rules
set route_time_limit 3600
set slew_margin 10
set cap_margin  10
extract_parasitics -ext_model_file $extraction_rules
write_spef $build/eco_clock.spef
read_spef $build/eco_clock.spef
read_constraints $::env(FLOW_SDC)
global_route -start_incremental

# SLICE CLOCK PINS
# The route stage's own routing moves the slice pins again by up to 10 ps, so the delay buffers
# before each slice's clock buffer are set once more on the extracted wires.
lassign [slice_clock_target $slice_master ss [slice_port_latency SS]] count mean target
puts [format "clock: %d top registers meet the slices at %.1f ps on mean at SS; slice pin target %.1f ps" $count $mean $target]
adjust_slice_clock_pads $slice_master ss $target $slice_pad_buffer eco
file delete $build/eco_clock.spef

# A slice pin made earlier here can break hold on the paths into the top that the route stage
# repaired, so hold is repaired again with the route stage's margin.
set hold_margin 5
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 40

unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
detailed_placement
global_route -end_incremental
detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
    -droute_time_limit $route_time_limit -output_drc $reports/eco_drc.rpt -verbose 1
set antenna_violations [check_antennas -report_file $reports/antenna.rpt]

# FILL
# Each threshold voltage has its own implant, so the gaps beside SLVT cells take SLVT fillers.
set filler_masters {}
foreach vt {L SL R} {
    lappend filler_masters FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $filler_masters
global_connect

# CHECKS
set wiring_faults [check_wiring]
detailed_route -check_only -output_drc $reports/final_drc.rpt
# A report that holds lines but no marker the count can read stops the stage.
set drc_count 0
if {[file exists $reports/final_drc.rpt] && [file size $reports/final_drc.rpt] > 0} {
    set drc_count [llength [regexp -all -inline -line {^\s*violation type} [exec cat $reports/final_drc.rpt]]]
    if {$drc_count == 0} {
        error "unread DRC report $reports/final_drc.rpt"
    }
}
check_placement -verbose

# The database and DEF are saved before extraction, which drops the router's patches.
save_stage final

# TIMING ON EXTRACTED WIRES
extract_parasitics -ext_model_file $extraction_rules
write_spef $build/final.spef
read_spef $build/final.spef
read_constraints $::env(FLOW_SDC)
report_corner_paths final $corners
write_routed_figures $reports/final_figures.txt
write_corner_figures $reports/final_figures.txt $corners
set stream [open $reports/final_figures.txt a]
puts $stream [format "drc_markers     %d" $drc_count]
puts $stream [format "antenna_nets    %d" $antenna_violations]
puts $stream [format "wiring_faults   %d" $wiring_faults]
close $stream
foreach corner $corners {
    report_clock_skew -corner $corner >> $reports/final_figures.txt
    report_clock_latency -corner $corner >> $reports/final_figures.txt
}
report_slice_clock_balance $reports/final_figures.txt $corners
puts [exec cat $reports/final_figures.txt]
