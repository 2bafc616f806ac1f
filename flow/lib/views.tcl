source flow/lib/stage.tcl
source flow/lib/clock.tcl

# HAND-OFF VIEWS
# One corner a session: with several corners loaded, a view takes the slow corner's clock-to-output
# and hides hold at the level above. The constraints are read without the driving cell on the
# inputs, which the model would count into every arc, and with the tree built, so that the port
# budgets count from its mean arrival; they are read again once the wires are, to find it. The
# abstract LEF goes with the slow corner's session.
set corner $::env(FLOW_VIEW_CORNER)
set block_libs FLOW_BLOCK_LIBS_[string toupper $corner]
foreach lib [concat $::env(KIT_LIBS_[string toupper $corner]) [expr {[info exists ::env($block_libs)] ? $::env($block_libs) : {}}]] {
    read_liberty $lib
}
read_db $build/final.odb
set ::timing_views 1
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
read_spef $build/final.spef
read_constraints $::env(FLOW_SDC)

set views $build/views
file mkdir $views
if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $views/$level.lef
}
write_timing_model -library_name ${level}_$corner -cell_name $level $views/${level}_$corner.lib

# CLOCK AT THE PORT REGISTERS
# The level above sets the clock at this block's pin by the mean arrival at the registers behind
# its ports, taken here from an ideal edge at the clock port. Clock and test ports lead to none.
set data_ports {}
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    if {![string match scan_* [get_full_name $port]]} {
        lappend data_ports $port
    }
}
set registers [level_registers]
set port_registers [first_registers $registers $data_ports 1]
set stream [open $views/${level}_clock_$corner.txt w]
puts $stream [format "port_registers %d" [llength $port_registers]]
puts $stream [format "port_register_arrival_ps %.2f" [mean_register_arrival $registers $port_registers ""]]
close $stream
report_checks -path_delay min_max -format end -group_path_count 5 > $reports/views_$corner.rpt
