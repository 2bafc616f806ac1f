# MACRO QUERIES

proc block_insts_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    set pairs {}
    foreach inst $found {
        lappend pairs [list [$inst getName] $inst]
    }
    return [lmap pair [lsort -dictionary -index 0 $pairs] {lindex $pair 1}]
}

proc all_macros {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend found $inst
        }
    }
    return $found
}

proc macro_size {inst} {
    set master [$inst getMaster]
    return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

proc snap_down {value step} {
    return [expr {floor($value / $step + 1e-6) * $step}]
}

proc snap_up {value step} {
    return [expr {ceil($value / $step - 1e-6) * $step}]
}

# Places a macro with its lower left corner at x y (um) and fixes it.
proc place_macro_fixed {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}
