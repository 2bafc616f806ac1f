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
