set corner $env(FLAT_CORNER)
set mode $env(FLAT_MODE)
set design $env(FLAT_TOP)
set result_file $env(FLAT_RESULT)
set report_dir [file dirname $result_file]
set skew_limit $env(FLAT_SKEW_LIMIT)
set blocks $env(FLAT_INSTANCES)

# KIT AND NETLISTS
# Only this corner's Liberty is read, so every cell and SRAM is timed at one corner. The timer links
# the hierarchy itself; the place-and-route shell's hierarchical link joined the two levels' wires of
# a net that crosses into a block only in part (4,602 drivers), and timed those nets without them.
foreach lib $env(FLAT_LIBS) {
    read_liberty $lib
}
if {[llength $blocks]} {
    read_verilog $env(FLAT_BLOCK_NETLIST)
}
read_verilog $env(FLAT_TOP_NETLIST)
link_design $design

# PARASITICS
read_spef $env(FLAT_TOP_SPEF)
foreach block $blocks {
    read_spef -path $block $env(FLAT_BLOCK_SPEF)
}

# Every driver whose net has a load must have its wires: a driver with none, or with a net that
# is only partly annotated, stops the session. Drivers of unloaded nets (spare cells, a full
# adder's unused carry, unread inputs) are counted but pass.
report_parasitic_annotation -report_unannotated > $report_dir/annotation.rpt
set annotation_lines [split [read [set stream [open $report_dir/annotation.rpt]]] \n]
close $stream
set section ""
set unannotated 0
set unannotated_loaded {}
set partial {}
foreach line $annotation_lines {
    set name [string trim $line]
    if {[regexp {^Found (\d+) unannotated drivers} $name -> count]} {
        set section none
        set unannotated $count
        continue
    }
    if {[regexp {^Found (\d+) partially unannotated drivers} $name -> count]} {
        set section partial
        continue
    }
    if {$name eq ""} {
        continue
    }
    if {$section eq "partial"} {
        lappend partial $name
        continue
    }
    if {$section ne "none"} {
        error "flat: unparsed annotation line '$line'"
    }
    set object [get_pins -quiet $name]
    if {$object eq ""} {
        set object [get_ports -quiet $name]
    }
    if {$object eq ""} {
        error "flat: unannotated driver $name is neither a pin nor a port"
    }
    set net [get_nets -quiet -of_objects $object]
    if {$net eq "" || $net eq "NULL"} {
        continue
    }
    set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
        [get_ports -quiet -of_objects $net -filter "direction == output"]]
    if {[llength $loads] > 0} {
        lappend unannotated_loaded $name
    }
}
if {$section eq ""} {
    error "flat: no annotation count in $report_dir/annotation.rpt"
}
if {[llength $partial] > 0 || [llength $unannotated_loaded] > 0} {
    error "flat: drivers without their wires: [llength $partial] partly annotated\
 ([join [lrange $partial 0 4] {, }]), [llength $unannotated_loaded] loaded without any\
 ([join [lrange $unannotated_loaded 0 4] {, }])"
}

# CONSTRAINTS
# The SDC measures the mean clock arrival for its port budgets, which needs the tree marked as built.
set ::clock_tree_built 1
foreach sdc $env(FLAT_SDC) {
    source $sdc
}
set_propagated_clock [all_clocks]

# The top's SDC sees the slice as a timing view, so the slice's SRAMs come into view only here. They
# have a typical view only and keep the doubled derate that the slice's own SDC gives them.
set srams [get_lib_cells -quiet {*/fakeram7_256x34 */fakeram_256x64}]
if {[llength $srams]} {
    set_timing_derate -early -cell_delay 0.90 $srams
    set_timing_derate -late -cell_delay 1.10 $srams
}

# PATH SUMMARY
set result [open $result_file.new w]
puts $result "design = $design"
puts $result "mode = $mode"
puts $result "corner = $corner"
puts $result "blocks = [llength $blocks]"
puts $result "unannotated_unloaded = $unannotated"

report_checks -path_delay max -group_path_count 5 -fields {slew capacitance} -digits 1 > $report_dir/setup.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew capacitance} -digits 1 > $report_dir/hold.rpt
report_check_types -violators > $report_dir/violators.rpt

# Name of the block that holds an instance or pin, or "top"
proc block_of {name} {
    foreach block $::blocks {
        if {[string match "$block/*" $name]} {
            return $block
        }
    }
    return top
}

# Slack and count of failing endpoints, and the five worst paths with the levels that each touches
proc summarize {side label} {
    set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
    if {$worst > 1e20} {
        puts $::result "${label}_wns_ps = none"
    } else {
        puts $::result [format "%s_wns_ps = %.2f" $label $worst]
    }
    puts $::result [format "%s_tns_ps = %.2f" $label [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]]

    set failing [find_timing_paths -path_delay $side -slack_max -0.001 -group_path_count 1000000 \
        -endpoint_path_count 1 -unique_paths_to_endpoint]
    set endpoints {}
    foreach path_end $failing {
        dict set endpoints [get_full_name [$path_end pin]] 1
    }
    puts $::result "${label}_violations = [dict size $endpoints]"

    set worst_paths [find_timing_paths -path_delay $side -group_path_count 5 -endpoint_path_count 1 -sort_by_slack]
    set rank 0
    foreach path_end [lrange $worst_paths 0 4] {
        incr rank
        # The path's pins run from the end point back to the clock source.
        set path [$path_end path]
        set start [[$path start_path] pin]
        set pins [[$path_end path] pins]
        set levels {}
        foreach pin [lrange $pins 0 [lsearch -exact $pins $start]] {
            set level [block_of [get_full_name $pin]]
            if {$level ni $levels} {
                lappend levels $level
            }
        }
        set crossing [expr {[llength $levels] > 1 ? "yes" : "no"}]
        puts $::result [format "%s_path_%d = %.2f | %s | %s | %s | %s" $label $rank \
            [sta::time_sta_ui [$path_end slack]] [get_full_name $start] [get_full_name [$path_end pin]] \
            $crossing [join $levels ,]]
    }
}

summarize max setup
summarize min hold

# REGISTERS AND THEIR CLOCK ARRIVAL
# Macros and clock gates are no sinks of the register tree and are left out, as in the port budgets.
# The arrival of a register is the rising clock at its clock pin, midway between early and late.
set macros [lsort -unique [concat [lmap cell $srams {get_property $cell name}] $env(FLAT_BLOCK)]]
set registers [dict create]
foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    set instance [string range $name 0 [expr {[string last / $name] - 1}]]
    set cell [get_cells $instance]
    if {[get_property $cell ref_name] in $macros} {
        continue
    }
    set gate 0
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        if {[sta::is_clock $output]} {
            set gate 1
        }
    }
    if {$gate} {
        continue
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    # A register that no clock edge reaches in this mode reads as infinite
    if {![string is double -strict $early] || ![string is double -strict $late]
        || abs($early) > 1e20 || abs($late) > 1e20} {
        continue
    }
    dict set registers $instance [expr {($early + $late) / 2.0}]
}
puts $result "registers_timed = [dict size $registers]"

# Register instances among the start or end points of a fanin or fanout trace
proc registers_in {points} {
    set found {}
    foreach point $points {
        set name [get_full_name $point]
        set instance [string range $name 0 [expr {[string last / $name] - 1}]]
        if {[dict exists $::registers $instance]} {
            lappend found $instance
        }
    }
    return $found
}

# PORT REGISTERS OF EACH BLOCK
# Every top net that reaches a block pin is traced to the first registers on both sides, through
# the arcs that this mode's case analysis leaves enabled. Clock nets and constant nets are skipped.
# The case analysis settles constants when the first value is read.
set boundary [dict create]
foreach net [get_nets *] {
    set net_name [get_full_name $net]
    if {[block_of $net_name] ne "top"} {
        continue
    }
    foreach pin [get_pins -quiet -of_objects $net] {
        set block [block_of [get_full_name $pin]]
        if {$block eq "top"} {
            continue
        }
        if {[sta::is_clock $pin] || [sta::pin_sim_logic_value $pin] in {0 1}} {
            continue
        }
        dict lappend boundary $block $pin
    }
}

foreach block $blocks {
    set inside {}
    set top_side {}
    set other_side {}
    set pin_side {}
    set ports 0
    if {[dict exists $boundary $block]} {
        set pins [dict get $boundary $block]
    } else {
        set pins {}
    }
    foreach pin $pins {
        incr ports
        if {[get_property $pin direction] eq "input"} {
            set near [get_fanout -from $pin -flat -endpoints_only -trace_arcs enabled]
            set far [get_fanin -to $pin -flat -startpoints_only -trace_arcs enabled]
        } else {
            set near [get_fanin -to $pin -flat -startpoints_only -trace_arcs enabled]
            set far [get_fanout -from $pin -flat -endpoints_only -trace_arcs enabled]
        }
        set near_registers [lsearch -all -inline -glob [registers_in $near] "$block/*"]
        set far_registers [lsearch -all -inline -not -glob [registers_in $far] "$block/*"]
        if {![llength $far_registers]} {
            lappend pin_side {*}$near_registers
            continue
        }
        lappend inside {*}$near_registers
        foreach register $far_registers {
            if {[block_of $register] eq "top"} {
                lappend top_side $register
            } else {
                lappend other_side $register
            }
        }
    }
    puts $result "ports.$block = $ports"

    # count, min, mean and max arrival of each group
    set means [dict create]
    foreach {group members} [list slice $inside top $top_side neighbour $other_side pins $pin_side] {
        set members [lsort -unique $members]
        if {![llength $members]} {
            puts $result "arrival.$block.$group = 0"
            continue
        }
        set times [lmap member $members {dict get $registers $member}]
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        dict set means $group $mean
        puts $result [format "arrival.%s.%s = %d %.2f %.2f %.2f" $block $group [llength $times] \
            [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times]]
    }

    # The bar is the difference of mean arrivals between the block's port registers and the
    # registers that they talk to in the top, and in neighbouring blocks.
    foreach group {top neighbour} {
        if {[dict exists $means slice] && [dict exists $means $group]} {
            set skew [expr {[dict get $means slice] - [dict get $means $group]}]
            puts $result [format "skew.%s.%s = %.2f" $block $group $skew]
        } else {
            puts $result "skew.$block.$group = none"
        }
    }
}
puts $result "skew_limit_ps = $skew_limit"
puts $result "complete = yes"
close $result
file rename -force $result_file.new $result_file
