# CORNERS WITH THE SLICE VIEWS
# Each corner reads the slice's timing view of that corner beside the kit's libraries. The views
# were written one corner a session, so the fast view holds the fast clock-to-output.

proc open_top_corners {name corners} {
    define_corners {*}$corners
    foreach corner $corners {
        set corner_name [string toupper $corner]
        foreach lib [concat $::env(KIT_LIBS_$corner_name) $::env(FLOW_BLOCK_LIBS_$corner_name)] {
            read_liberty -corner $corner $lib
        }
    }
    set_dont_use $::env(DONT_USE)
    read_db $::build/$name.odb
    read_constraints $::env(FLOW_SDC)
    read_kit_rc
}

# SLICE CLOCK PINS

# Clock arrival at a pin of the top, midway between early and late
proc pin_clock_arrival {pin_name corner} {
    return [register_clock_arrival [get_pins $pin_name] $corner]
}

# The top's registers that meet the slices' data pins, and the arrival at a slice pin that puts
# the slice's port registers at their mean: latency is the slice's mean arrival at its own port
# registers from its clock pin
proc slice_clock_target {master corner latency} {
    set registers [level_registers]
    set points {}
    foreach inst [block_insts_of $master] {
        set prefix "[$inst getName]/"
        foreach pin [get_pins $prefix*] {
            set pin_name [string range [get_full_name $pin] [string length $prefix] end]
            if {$pin_name ne "core_clk" && ![string match scan_* $pin_name]} {
                lappend points $pin
            }
        }
    }
    set top_registers [first_registers $registers $points 0]
    set mean [mean_register_arrival $registers $top_registers $corner]
    return [list [llength $top_registers] $mean [expr {$mean - $latency}]]
}

# The buffer that drives a slice's clock pin alone, as the tree builder leaves each one
proc slice_clock_buffer {inst} {
    set net [[$inst findITerm core_clk] getNet]
    set driver [net_driver $net]
    if {$driver eq "" || [llength [$net getITerms]] != 2} {
        error "[$inst getName]/core_clk has no buffer of its own"
    }
    return [$driver getInst]
}

# Points of the register tree below the clock port: each tree buffer's output and the inputs of
# the tree buffers that it drives, with their place and arrival. The nets that only feed a slice
# pin are no part of it.
proc tree_points {root_name corner skip_nets} {
    set points {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getName] in $skip_nets} {
            continue
        }
        set driver [net_driver $net]
        if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            continue
        }
        if {![ungated_clock_net $net $root_name]} {
            continue
        }
        set iterms [list $driver]
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
                lappend iterms $iterm
            }
        }
        foreach iterm $iterms {
            set time [pin_clock_arrival "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $corner]
            if {$time eq ""} {
                continue
            }
            lassign [iterm_center $iterm] x y
            lappend points [list $net [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $time]
        }
    }
    return $points
}

# The latest tree point within reach of (x, y) that, with the delay from the slice buffer's input
# to the pin, reaches the pin at least margin ps before the target, or else the earliest point
# within reach. The margin covers the new wire from the point to the buffer, which only the next
# estimate shows.
proc early_tree_point {points x y reach target delay margin} {
    set best ""
    set earliest ""
    foreach point $points {
        lassign $point net px py time
        if {abs($px - $x) + abs($py - $y) > $reach} {
            continue
        }
        if {$earliest eq "" || $time < [lindex $earliest 1]} {
            set earliest [list $net $time]
        }
        if {$time + $delay > $target - $margin} {
            continue
        }
        if {$best eq "" || $time > [lindex $best 1]} {
            set best [list $net $time]
        }
    }
    if {$earliest eq ""} {
        error [format "no tree point within %.0f um of (%.1f, %.1f)" $reach $x $y]
    }
    return [expr {$best eq "" ? $earliest : $best}]
}

# Moves the input of each slice's own clock buffer to the latest tree point that brings the pin in
# at least reserve delay buffers (of step ps) before the target, with the delay from the buffer's
# input to the pin as the tree left it, and then puts delay buffers before it, one a round, until
# the pin is within half a step of the target. The buffers in reserve let the route stage move the
# pin either way.
proc balance_slice_clock_pins {master corner target pad_buffer step reach reserve} {
    set buffers [dict create]
    set skip {}
    foreach inst [block_insts_of $master] {
        set buffer [slice_clock_buffer $inst]
        dict set buffers [$inst getName] $buffer
        lappend skip [[[$buffer findITerm Y] getNet] getName]
    }
    set points [tree_points core_clk $corner $skip]

    set slices [dict create]
    dict for {name buffer} $buffers {
        set buffer_name [$buffer getName]
        set input [$buffer findITerm A]
        set old_net [[$input getNet] getName]
        set arrival [pin_clock_arrival $name/core_clk $corner]
        set time [pin_clock_arrival $buffer_name/A $corner]
        lassign [iterm_center $input] x y
        set x [ord::dbu_to_microns $x]
        set y [ord::dbu_to_microns $y]
        lassign [early_tree_point $points $x $y $reach $target [expr {$arrival - $time}] [expr {$reserve * $step}]] net time
        set net_name [$net getName]
        if {$net_name ne $old_net} {
            $input disconnect
            $input connect $net
        }
        dict set slices $name [list $buffer_name $x $y $time 0 $old_net $net_name]
    }
    estimate_parasitics -placement

    for {set round 0} {$round < 20} {incr round} {
        set added 0
        dict for {name slice} $slices {
            lassign $slice buffer_name x y time count old_net net_name
            if {$target - [pin_clock_arrival $name/core_clk $corner] <= 0.5 * $step} {
                continue
            }
            insert_buffer -buffer_cell $pad_buffer -load_pins [get_pins $buffer_name/A] \
                -location [list [expr {$x - 1.0 - $count}] $y] \
                -buffer_name clkbuf_${name}_pad$count -net_name clknet_${name}_pad$count
            incr count
            incr added
            dict set slices $name [list $buffer_name $x $y $time $count $old_net $net_name]
        }
        if {$added == 0} {
            break
        }
        estimate_parasitics -placement
    }

    dict for {name slice} $slices {
        lassign $slice buffer_name x y time count old_net net_name
        puts [format "clock: %s/core_clk at %.1f ps against %.1f; %s fed from %s (%.1f ps, was %s) through %d delay buffers" \
            $name [pin_clock_arrival $name/core_clk $corner] $target $buffer_name $net_name $time $old_net $count]
    }
}

# Takes a buffer out, its loads joined to its input net
proc remove_clock_buffer {inst} {
    set input_net [[$inst findITerm A] getNet]
    set output_net [[$inst findITerm Y] getNet]
    foreach iterm [$output_net getITerms] {
        if {[$iterm getInst] ne $inst} {
            $iterm disconnect
            $iterm connect $input_net
        }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output_net
}

# The delay buffers before a slice's own clock buffer, nearest the buffer first
proc slice_clock_pads {name buffer} {
    set pads {}
    set inst $buffer
    while 1 {
        set driver [net_driver [[$inst findITerm A] getNet]]
        if {$driver eq "" || ![string match clkbuf_${name}_* [[$driver getInst] getName]]} {
            return $pads
        }
        set inst [$driver getInst]
        lappend pads $inst
    }
}

# On the wires as they stand, adds or takes out delay buffers before each slice's own clock buffer,
# as many as bring the pin nearest the target; each step is the mean delay of the delay buffers in
# the tree. A late pin with no delay buffers left keeps its place, and is reported.
proc adjust_slice_clock_pads {master corner target pad_buffer stage} {
    set delays {}
    foreach inst [[ord::get_db_block] getInsts] {
        set inst_name [$inst getName]
        if {[string match clkbuf_u_slice_* $inst_name]} {
            lappend delays [expr {[pin_clock_arrival $inst_name/Y $corner] - [pin_clock_arrival $inst_name/A $corner]}]
        }
    }
    if {![llength $delays]} {
        error "no delay buffers of the slice clock pins to measure a step by"
    }
    set step [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]
    foreach inst [block_insts_of $master] {
        set name [$inst getName]
        set buffer [slice_clock_buffer $inst]
        lassign [iterm_center [$buffer findITerm A]] x y
        set x [ord::dbu_to_microns $x]
        set y [ord::dbu_to_microns $y]
        set arrival [pin_clock_arrival $name/core_clk $corner]
        set change [expr {int(round(($target - $arrival) / $step))}]
        set pads [slice_clock_pads $name $buffer]
        if {$change < -[llength $pads]} {
            set change [expr {-[llength $pads]}]
        }
        for {set pad 0} {$pad < $change} {incr pad} {
            insert_buffer -buffer_cell $pad_buffer -load_pins [get_pins [$buffer getName]/A] \
                -location [list [expr {$x + 1.0 + $pad}] $y] \
                -buffer_name clkbuf_${name}_${stage}$pad -net_name clknet_${name}_${stage}$pad
        }
        foreach pad [lrange $pads 0 [expr {-$change - 1}]] {
            remove_clock_buffer $pad
        }
        puts [format "clock: %s/core_clk at %.1f ps against %.1f on the extracted wires, %+.1f ps off; %+d delay buffers of %.1f ps, %d before" \
            $name $arrival $target [expr {$arrival - $target}] $change $step [llength $pads]]
    }
}

# Clock arrival at each slice's clock pin against the arrival that puts the slice's port
# registers at the mean of the top's registers that they meet
proc report_slice_clock_balance {file corners} {
    set stream [open $file a]
    foreach corner $corners {
        set latency [slice_port_latency [string toupper $corner]]
        lassign [slice_clock_target mcr_slice $corner $latency] count mean target
        puts $stream [format "core_clk at %s: %d top registers meet the slices at %.1f ps on mean; pin target %.1f ps" \
            $corner $count $mean $target]
        foreach inst [block_insts_of mcr_slice] {
            set name [$inst getName]
            set time [pin_clock_arrival $name/core_clk $corner]
            puts $stream [format "%s/core_clk %.1f ps, %+.1f ps from the target" $name $time [expr {$time - $target}]]
        }
    }
    close $stream
}

# The slice's mean arrival at its port registers from its clock pin, from its view's figures
proc slice_port_latency {corner} {
    set name FLOW_BLOCK_CLOCK_$corner
    if {![info exists ::env($name)]} {
        error "$name names no clock figures of the slice"
    }
    set stream [open $::env($name)]
    set text [read $stream]
    close $stream
    if {![regexp {port_register_arrival_ps ([-0-9.]+)} $text -> latency]} {
        error "no port_register_arrival_ps in $::env($name)"
    }
    return $latency
}
