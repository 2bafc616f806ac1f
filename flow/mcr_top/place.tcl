source flow/lib/stage.tcl
source flow/lib/macros.tcl
source flow/lib/checks.tcl
source flow/lib/figures.tcl
source flow/mcr_top/setup.tcl

open_stage 1_floorplan

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density

run_hook POST_GLOBAL_PLACE_TCL

# REPAIR
# Slew, load and fanout, which also gives the scan enable and the resets their buffer trees
estimate_parasitics -placement
repair_design

# LEGALIZATION
# Cells are put on their rows here so that keep-outs, taps and supply rails can be judged.
detailed_placement

# TIMING
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 > $reports/place_setup.rpt
report_checks -path_delay min -group_path_count 5 > $reports/place_hold.rpt
write_figures $reports/place_figures.txt

run_flow_checks {R0}
save_stage 2_place
