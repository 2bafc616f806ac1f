source [file dirname [info script]]/constraints.tcl

# LAYOUT AND PARASITICS
# Sign-off's database and its extraction of one corner a session, as for the timing views, with the
# hardened blocks' views of that corner. The generator joins the corners' records.
# Sign-off reads its own copies of a few of the kit's Liberty files (the sequential cells, whose clock
# gates' arcs it takes without their conditions), which move the clock arrivals; where the run holds
# such a copy, it is read in place of the kit's file.
set corner [string toupper $::env(HANDOFF_CORNER)]
set block_libs FLOW_BLOCK_LIBS_$corner
foreach lib [concat $::env(KIT_LIBS_$corner) [expr {[info exists ::env($block_libs)] ? $::env($block_libs) : {}}]] {
    set copy $::env(HANDOFF_LIB_COPIES)/[string trimleft [file normalize $lib] /]
    if {[file isfile $copy]} {
        set lib $copy
    }
    read_liberty $lib
}
read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_SPEF)

# RECORDER
# Every constraint command that the SDC runs is written to the record with its arguments as the
# timer got them, so that loops, conditions, variables and the reference pins that a procedure
# returns come out resolved. Objects are recorded by type and name. The reader evaluates the SDC
# command by command without its file and line, so each call is recorded with the text of the
# SDC command that made it, from which the generator finds its place and its comments.
set record_file $::env(HANDOFF_RECORD)
set record [open $record_file.new w]

set recorded_commands {
    create_clock create_generated_clock set_clock_groups set_clock_latency set_clock_transition
    set_clock_uncertainty set_propagated_clock set_clock_gating_check set_sense set_clock_sense
    set_ideal_network set_ideal_latency set_ideal_transition
    set_input_delay set_output_delay set_input_transition set_driving_cell set_drive set_load
    set_fanout_load set_port_fanout_number set_case_analysis set_logic_zero set_logic_one set_logic_dc
    set_timing_derate set_operating_conditions set_wire_load_model set_wire_load_mode
    set_max_transition set_max_capacitance set_max_fanout set_min_capacitance
    set_false_path set_multicycle_path set_max_delay set_min_delay set_disable_timing group_path
    set_data_check set_max_time_borrow set_min_pulse_width set_resistance set_units
}

# Text of the nearest caller that is not a procedure, with tabs, line breaks and backslashes escaped
proc call_site {} {
    for {set level [expr {[info frame] - 2}]} {$level > 0} {incr level -1} {
        set frame [info frame $level]
        if {[dict get $frame type] ne "proc" && [dict exists $frame cmd]} {
            return [string map {\\ \\\\ \t \\t \n \\n} [dict get $frame cmd]]
        }
    }
    return ?
}

proc object_field {value} {
    if {[llength $value] == 0} {
        return ""
    }
    foreach item $value {
        if {![regexp {^_[0-9a-f]+_p_[A-Za-z]+$} $item]} {
            return ""
        }
    }
    set types [lsort -unique [lmap item $value {sta::object_type $item}]]
    if {[llength $types] != 1} {
        error "handoff: mixed object types $types in one argument"
    }
    if {$types eq "LibertyCell"} {
        set names [lmap item $value {get_name $item}]
    } else {
        set names [lmap item $value {get_full_name $item}]
    }
    return "o:$types:[join $names { }]"
}

proc record_call {command args} {
    set fields [list call $command [call_site]]
    foreach argument $args {
        set field [object_field $argument]
        if {$field eq ""} {
            set field "w:$argument"
        }
        if {[regexp {[\t\n]} $field]} {
            error "handoff: argument of $command holds a tab or a line break: $argument"
        }
        lappend fields $field
    }
    puts $::record [join $fields \t]
    # The timer finds an exception's SDC line by reading each caller's command as a list, so this
    # line must read as one.
    uplevel 1 [linsert $args 0 ::handoff_real_$command]
}

foreach command $recorded_commands {
    if {[info commands ::$command] ne ""} {
        rename ::$command ::handoff_real_$command
        interp alias {} ::$command {} record_call $command
    }
}

# CONSTRAINTS
# Read with the tree built, as sign-off reads them, and with the driving cells that the timing
# views leave out.
set ::clock_tree_built 1
read_constraints $::env(HANDOFF_SDC)
if {[llength $::unmatched_constraints] > 0} {
    error "handoff: [llength $::unmatched_constraints] constraints match nothing"
}

foreach command $recorded_commands {
    if {[info commands ::handoff_real_$command] ne ""} {
        interp alias {} ::$command {}
        rename ::handoff_real_$command ::$command
    }
}

# PORTS AND CLOCK ARRIVALS
# The generator needs the ports to write whole buses, and the rising clock arrival at every
# edge-triggered register to find one reference pin that suits every corner.
foreach port [get_ports *] {
    set direction [get_property $port direction]
    if {$direction in {input output inout}} {
        puts $record [join [list port [get_full_name $port] $direction] \t]
    }
}
foreach clock [all_clocks] {
    foreach pin [all_registers -edge_triggered -clock_pins -clock $clock] {
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {[string is double -strict $early] && [string is double -strict $late]
            && abs($early) < 1e20 && abs($late) < 1e20} {
            puts $record [join [list arrival [get_name $clock] [get_full_name $pin] $early $late] \t]
        }
    }
}

puts $record end
close $record
file rename -force $record_file.new $record_file
