# PIN GROUPS
# Each row of groups is {edge from to patterns}. Ports are found by pattern, each port joins the
# first group that names it, and a port that no group names stops the stage, so that a new port
# is given a side on purpose.

proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports -quiet $pattern] {
            lappend names [get_property $port name]
        }
    }
    return $names
}

proc constrain_pin_groups {groups skip} {
    set taken [dict create]
    foreach name $skip {
        dict set taken $name 1
    }
    foreach group $groups {
        lassign $group edge from to patterns
        set names {}
        foreach name [port_names $patterns] {
            if {![dict exists $taken $name]} {
                lappend names $name
                dict set taken $name 1
            }
        }
        if {[llength $names] == 0} {
            puts "pin group $edge $from-$to {$patterns} has no ports"
            continue
        }
        puts "pin group $edge $from-$to: [llength $names] ports"
        set_io_pin_constraint -pin_names $names -region $edge:$from-$to
    }
    set left_over {}
    set block [ord::get_db_block]
    foreach port [get_ports *] {
        set name [get_property $port name]
        if {[[$block findBTerm $name] getSigType] in {POWER GROUND}} {
            continue
        }
        if {![dict exists $taken $name]} {
            lappend left_over $name
        }
    }
    if {[llength $left_over] > 0} {
        error "ports in no pin group: [lrange $left_over 0 19]"
    }
}
