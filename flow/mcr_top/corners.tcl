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

# Clock arrival at each slice's clock pin, and at its registers by the view's insertion delay,
# against the mean arrival at the top's own registers
proc report_slice_clock_balance {file corners} {
    set stream [open $file a]
    foreach corner $corners {
        set mean [mean_clock_arrival core_clk $corner]
        puts $stream [format "core_clk at %s: mean arrival at the top's registers %.1f" $corner $mean]
        foreach inst [block_insts_of mcr_slice] {
            with_output_to_variable arrival [list report_arrival -scene $corner -digits 1 [get_pins [$inst getName]/core_clk]]
            puts $stream "[$inst getName]/core_clk\n[string trim $arrival]"
        }
    }
    close $stream
}


# Moves each slice's clock pin towards the middle of its stream ports' hold window at FF, by
# buffers beside the pin where the outputs have the smaller slack. A later clock helps the outputs
# and hurts axis_tready. stage: a tag for the buffers' names
proc center_slice_clocks {master buffer step stage} {
    foreach inst [block_insts_of $master] {
        set name [$inst getName]
        set index [string range $name [string length u_slice_] end]
        set input [find_timing_paths -from [get_ports "axis_tready\[$index\]"] -path_delay min -corner ff]
        set output [find_timing_paths -through [get_pins $name/axis_t*] -to [all_outputs] -path_delay min -corner ff]
        set input_slack [expr {1e12 * [$input slack]}]
        set output_slack [expr {1e12 * [$output slack]}]
        set count [expr {max(0, int(round(($input_slack - $output_slack) / 2.0 / $step)))}]
        lassign [iterm_center [$inst findITerm core_clk]] x y
        for {set added 0} {$added < $count} {incr added} {
            insert_buffer -buffer_cell $buffer -load_pins [get_pins $name/core_clk] \
                -location [list [ord::dbu_to_microns $x] [expr {[ord::dbu_to_microns $y] + 1.0 + $added}]] \
                -buffer_name clkbuf_${name}_${stage}_$added -net_name clknet_${name}_${stage}_$added
        }
        puts [format "clock: %s hold at FF %.1f ps at axis_tready, %.1f ps at the stream outputs, %d buffers added" \
            $name $input_slack $output_slack $count]
    }
}
