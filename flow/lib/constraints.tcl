# CONSTRAINTS
# Each object query of the SDC is checked pattern by pattern while the file is read. A pattern
# that finds nothing would leave its constraint without effect, so it is kept in a list that
# the flow's checks report and, in CI, fail on.

set unmatched_constraints {}

proc strict_query {command args} {
    set options {}
    set patterns {}
    set of_objects 0
    for {set i 0} {$i < [llength $args]} {incr i} {
        set word [lindex $args $i]
        switch -- $word {
            -filter -
            -of_objects {
                if {$word eq "-of_objects"} {
                    set of_objects 1
                }
                lappend options $word [lindex $args [incr i]]
            }
            -quiet -
            -regexp -
            -nocase -
            -hierarchical -
            -hier {
                lappend options $word
            }
            default {
                lappend patterns {*}$word
            }
        }
    }
    set quiet [expr {"-quiet" in $options}]
    set options [lsearch -all -inline -not -exact $options -quiet]
    if {[llength $patterns] > 0} {
        set found [::strict_original_$command -quiet {*}$options $patterns]
    } else {
        set found [::strict_original_$command -quiet {*}$options]
    }
    if {!$quiet} {
        if {$of_objects || [llength $patterns] == 0} {
            if {[llength $found] == 0} {
                lappend ::unmatched_constraints "$command $args"
            }
        } else {
            foreach pattern $patterns {
                if {[llength [::strict_original_$command -quiet {*}$options [list $pattern]]] == 0} {
                    lappend ::unmatched_constraints "$command $pattern"
                }
            }
        }
    }
    return $found
}

proc read_constraints {file} {
    set queries {get_ports get_pins get_cells get_nets get_clocks}
    foreach command $queries {
        rename ::$command ::strict_original_$command
        interp alias {} ::$command {} strict_query $command
    }
    set failed [catch {read_sdc $file} message]
    foreach command $queries {
        interp alias {} ::$command {}
        rename ::strict_original_$command ::$command
    }
    if {$failed} {
        error $message
    }
    foreach item $::unmatched_constraints {
        puts "constraint matches nothing: $item"
    }
}
