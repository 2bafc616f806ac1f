# TIMING OF ONE MODE AND CORNER
# The session follows the order of sign-off's own timing session, so that the committed SDC gives
# sign-off's figures here and any difference of the hand-off SDC is its own: the kit's Liberty and,
# at the top, the slice's view of the corner; sign-off's own database and extraction of the
# layout; the wires read before the constraints and again after them, because a net's reduced
# model is kept from the first query on and a later set_load would not reach it; every clock
# propagated, on-chip variation, and recovery, removal and gating checks on.
source flow/lib/constraints.tcl

foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
}
read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_SPEF)

# CONSTRAINTS
# The committed SDC sources sign-off's procedures, which ask for the clock arrival while it is read,
# so it is run with the tree marked as built. A hand-off SDC is read alone, every query checked.
set ::clock_tree_built 1
if {$::env(HANDOFF_KIND) eq "committed"} {
    source $::env(HANDOFF_SDC)
} else {
    read_constraints $::env(HANDOFF_SDC)
    if {[llength $::unmatched_constraints] > 0} {
        error "handoff: [llength $::unmatched_constraints] constraints match nothing"
    }
}
foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
        set_propagated_clock $clock
    }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
read_spef $::env(HANDOFF_SPEF)

# SLACK OF EVERY ENDPOINT
set result_file $::env(HANDOFF_RESULT)
set result [open $result_file.new w]
set_cmd_units -time ns
foreach side {max min} {
    foreach path_end [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1] {
        set pin [$path_end pin]
        set start [get_property $path_end startpoint]
        puts $result [join [list slack $side [$path_end check_role] [$pin is_top_level_port] \
            [format %.6f [expr {[$path_end slack] * 1e9}]] [get_full_name $pin] [get_full_name $start]] \t]
    }
    puts $result [join [list worst $side [format %.6f [expr {[sta::worst_slack_cmd $side] * 1e9}]]] \t]
}
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 4 > $result_file.setup.rpt
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 4 > $result_file.hold.rpt
puts $result end
close $result
file rename -force $result_file.new $result_file
