source flow/lib/kit.tcl
source flow/lib/constraints.tcl

# BLOCK VIEWS
# Abstract LEF of the placed block for the level above, and its timing view at the slow corner.
# The view is written without the driving cell on the inputs, which it would count into every arc.
read_kit_libs
read_db $::env(FLOW_BUILD)/2_place.odb
set ::timing_views 1
read_constraints $::env(FLOW_SDC)
read_kit_rc
estimate_parasitics -placement

set level $::env(FLOW_LEVEL)
write_abstract_lef -bloat_occupied_layers $::env(FLOW_BUILD)/$level.lef
write_timing_model -library_name ${level}_ss -cell_name $level $::env(FLOW_BUILD)/${level}_ss.lib
