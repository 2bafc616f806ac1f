# FLOW CHECKS
# Run at the end of a stage. Each finding is printed; with FLOW_STRICT=1 any finding stops the
# stage, which is how CI runs it.

proc count_unconstrained_endpoints {report} {
    check_setup -unconstrained_endpoints -verbose > $report
    set count 0
    set stream [open $report]
    while {[gets $stream line] >= 0} {
        if {[regexp {^\s+\S} $line]} {
            incr count
        }
    }
    close $stream
    return $count
}

proc macro_findings {allowed_orientations} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set findings {}
    set macros [all_macros]
    foreach inst $macros {
        set name [$inst getName]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend findings "macro $name is not fixed ([$inst getPlacementStatus])"
        }
        if {[$inst getOrient] ni $allowed_orientations} {
            lappend findings "macro $name has orientation [$inst getOrient]"
        }
        set box [$inst getBBox]
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend findings "macro $name lies outside the core"
        }
    }
    for {set i 0} {$i < [llength $macros]} {incr i} {
        set a [[lindex $macros $i] getBBox]
        for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
            set b [[lindex $macros $j] getBBox]
            if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
                [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
                lappend findings "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
            }
        }
    }
    return $findings
}

proc supply_findings {nets} {
    set findings {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                lappend findings "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
            }
        }
    }
    foreach net $nets {
        # Before legalization the cells are off their rows, so the grid is judged as at the
        # floorplan: every strap and macro pin joined to the supply pins.
        if {[catch {check_power_grid -net $net -floorplanning -error_file $::reports/grid_$net.rpt} message]} {
            lappend findings "supply net $net: $message"
        }
    }
    return $findings
}

proc run_flow_checks {allowed_orientations} {
    set findings {}
    foreach item $::unmatched_constraints {
        lappend findings "constraint matches nothing: $item"
    }
    set unconstrained [count_unconstrained_endpoints $::reports/unconstrained.rpt]
    if {$unconstrained > 0} {
        lappend findings "$unconstrained unconstrained endpoints (see unconstrained.rpt)"
    }
    if {[catch {check_placement -verbose} message]} {
        lappend findings "placement is not legal: $message"
    }
    lappend findings {*}[macro_findings $allowed_orientations]
    lappend findings {*}[supply_findings {VDD VSS}]

    set stream [open $::reports/checks.rpt w]
    foreach finding $findings {
        puts $stream $finding
        puts "check: $finding"
    }
    close $stream
    if {[llength $findings] > 0 && [info exists ::env(FLOW_STRICT)] && $::env(FLOW_STRICT) eq "1"} {
        error "[llength $findings] flow check findings"
    }
    puts "flow checks: [llength $findings] findings"
}
