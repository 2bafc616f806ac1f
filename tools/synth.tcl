# SETTINGS FROM MAKE
set top        $::env(SYNTH_TOP)
set rtl_files  $::env(SYNTH_RTL)
set sdc_file   $::env(SYNTH_SDC)
set out_dir    $::env(SYNTH_OUT_DIR)

set_thread_count $::env(THREADS)

# LIBRARIES
# The first Liberty file sets the time unit (ps), so the SRAM views, in ns, come last.
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
read_lef $::env(SYNTH_LEFS)
set_dont_use $::env(SYNTH_DONT_USE)

# SOURCES
# Hardened blocks below this level stay instances; their RTL only declares the ports.
read_rtl -top $top -unit_per_file -ignore_assertions $rtl_files
foreach box $::env(SYNTH_BLACKBOXES) {
    read_rtl -blackbox $box
}

# REGISTERS
# Registers keep the names, polarity and count of the source, so that the sign-off RTL check
# and the equivalence check can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# CONSTRAINTS
read_sdc -read_dir $::env(SDC_READ_DIR) $sdc_file

# Clock gates that the source instantiates stay, even where their enable is constant.
set gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"]
if {[llength $gates] > 0} {
    set_dont_touch $gates
}

# SYNTHESIS
# The inner stages guide the equivalence check of this netlist against the RTL. A change built as
# an ECO is synthesized with the operator choices of the netlist that its layout keeps
# (SYNTH_LIKE), so that untouched logic is mapped as it was there and the two netlists stay
# provable against each other.
set like_args {}
if {[info exists ::env(SYNTH_LIKE)] && $::env(SYNTH_LIKE) ne ""} {
    set like_args [list -like $::env(SYNTH_LIKE)]
}
synthesize -effort high -stages $out_dir/stages {*}$like_args

# RESULTS
write_netlist $out_dir/$top.v
report_results                 > $out_dir/results.rpt
report_cell_usage              > $out_dir/cells.rpt
report_design_area             > $out_dir/area.rpt
report_estimate                > $out_dir/estimate.rpt
report_checks -path_count 20   > $out_dir/timing.rpt
report_wns                     > $out_dir/wns.rpt
report_tns                     > $out_dir/tns.rpt
report_choices                 > $out_dir/choices.txt
