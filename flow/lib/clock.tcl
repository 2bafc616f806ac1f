# CLOCK TREE PROCEDURES

# The tree builder would put the SRAMs on a macro tree of their own, balanced apart from the
# registers. Their clock pins are taken off the clock before the tree is built and hung on the
# register tree afterwards, so that an SRAM is clocked with the flops around it.
proc detach_macro_clock_pins {} {
    set detached {}
    foreach inst [all_macros] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ne "CLOCK"} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                continue
            }
            lappend detached [list $iterm [$net getName]]
            $iterm disconnect
        }
    }
    return $detached
}

proc iterm_center {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# True when the net is reached from the clock port through buffers alone, so that no clock gate
# stands between the port and its loads
proc ungated_clock_net {net root_name} {
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [expr {[$bterm getName] eq $root_name}]
        }
        set driver [net_driver $net]
        if {$driver eq ""} {
            return 0
        }
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} {
            return 0
        }
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} {
            return 0
        }
    }
    return 0
}

# Leaf nets of the tree: driven by a buffer of the tree, reached from the port without a gate,
# and loaded by register clock pins
proc register_leaf_nets {root_name} {
    set leaves {}
    foreach net [[ord::get_db_block] getNets] {
        set driver [net_driver $net]
        if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            continue
        }
        set registers 0
        foreach iterm [$net getITerms] {
            set master [[[$iterm getInst] getMaster] getName]
            if {[[$iterm getMTerm] getName] eq "CLK" && ([string match SDFH* $master] || [string match DFF* $master])} {
                incr registers
            }
        }
        if {$registers > 0 && [ungated_clock_net $net $root_name]} {
            lappend leaves $net
        }
    }
    return $leaves
}

# Gives each detached pin a buffer of its own beside the pin, fed from the net above the nearest
# leaf of its clock's register tree, so that the SRAM sits one buffer below that net as the
# registers of the leaf do. Hung on the leaf net itself, the pin came 35 ps after the registers.
proc attach_macro_clock_pins {detached buffer_cell} {
    set index 0
    foreach entry $detached {
        lassign $entry iterm root_name
        lassign [iterm_center $iterm] x y
        set best ""
        set best_distance 0
        foreach net [register_leaf_nets $root_name] {
            lassign [iterm_center [net_driver $net]] bx by
            set distance [expr {abs($bx - $x) + abs($by - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $net
                set best_distance $distance
                set toward [expr {$bx > $x ? 1 : -1}]
            }
        }
        if {$best eq ""} {
            error "no leaf net of $root_name for [[$iterm getInst] getName]"
        }
        set parent [[[[net_driver $best] getInst] findITerm A] getNet]
        $iterm connect $parent
        set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        set location [list [expr {[ord::dbu_to_microns $x] + 3.0 * $toward}] [ord::dbu_to_microns $y]]
        insert_buffer -buffer_cell $buffer_cell -load_pins $pin -location $location \
            -buffer_name clkbuf_macro_$index -net_name clknet_macro_$index
        puts [format "clock: %s/%s below %s, beside leaf %s %.1f um away" [[$iterm getInst] getName] \
            [[$iterm getMTerm] getName] [$parent getName] [$best getName] [ord::dbu_to_microns $best_distance]]
        incr index
    }
}

# Buffers, depth and largest fanout of the tree that a port drives through buffers
proc report_port_tree {port_name} {
    set block [ord::get_db_block]
    set front [list [[$block findBTerm $port_name] getNet]]
    set buffers 0
    set depth 0
    set largest 0
    set sinks 0
    while {[llength $front] > 0} {
        set next {}
        foreach net $front {
            set loads 0
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                incr loads
                set inst [$iterm getInst]
                if {[string match BUF* [[$inst getMaster] getName]]} {
                    incr buffers
                    set out [[$inst findITerm Y] getNet]
                    if {$out ne "NULL"} {
                        lappend next $out
                    }
                } else {
                    incr sinks
                }
            }
            set largest [expr {max($largest, $loads)}]
        }
        set front $next
        if {[llength $next] > 0} {
            incr depth
        }
    }
    return [format "%s: %d buffers, %d levels, %d sinks, largest fanout %d" $port_name $buffers $depth $sinks $largest]
}

# PORT REGISTERS
# A register's clock arrival is the rising edge at its clock pin, midway between early and late,
# at one corner ("" in a session of one corner).
proc register_clock_arrival {pin corner} {
    set scene [expr {$corner eq "" ? {} : [list -scene $corner]}]
    with_output_to_variable report [list report_arrival {*}$scene -digits 3 $pin]
    if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $report -> early late]} {
        return ""
    }
    return [expr {($early + $late) / 2.0}]
}

# Register instances of this level by name, with their clock pins; blocks, macros and clock gates
# are no registers here
proc level_registers {} {
    set registers [dict create]
    foreach pin [all_registers -clock_pins] {
        set name [get_full_name $pin]
        set instance [string range $name 0 [expr {[string last / $name] - 1}]]
        set inst [[ord::get_db_block] findInst $instance]
        if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
            continue
        }
        set gate 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
                set gate 1
            }
        }
        if {[string match ICG* [[$inst getMaster] getName]]} {
            set gate 1
        }
        if {!$gate} {
            dict set registers $instance $pin
        }
    }
    return $registers
}

# Registers met first across some ports of this level or pins of a block instance: the ends of the
# fan-out of what flows in, the starts of the fan-in of what flows out. inside: the points are
# ports of this level
proc first_registers {registers points inside} {
    set found [dict create]
    foreach point $points {
        set input [expr {[get_property $point direction] eq "input"}]
        if {$inside == $input} {
            set reached [get_fanout -from $point -flat -endpoints_only -trace_arcs enabled]
        } else {
            set reached [get_fanin -to $point -flat -startpoints_only -trace_arcs enabled]
        }
        foreach pin $reached {
            set name [get_full_name $pin]
            set instance [string range $name 0 [expr {[string last / $name] - 1}]]
            if {[dict exists $registers $instance]} {
                dict set found $instance 1
            }
        }
    }
    return [dict keys $found]
}

proc mean_register_arrival {registers instances corner} {
    set times {}
    foreach instance $instances {
        set time [register_clock_arrival [dict get $registers $instance] $corner]
        if {$time ne ""} {
            lappend times $time
        }
    }
    if {![llength $times]} {
        error "no clock arrival at any of [llength $instances] registers"
    }
    return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}
