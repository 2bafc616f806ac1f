# CORNERS
# The stages after placement load the slow and the fast corner together, so that each repair sees
# setup and hold at once. The Makefile exports the kit's files of each corner as KIT_LIBS_<CORNER>.
# The SRAM views are typical only and stand in every corner.

proc read_kit_corners {corners} {
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib $::env(KIT_LIBS_[string toupper $corner]) {
            read_liberty -corner $corner $lib
        }
    }
    set_dont_use $::env(DONT_USE)
}

proc open_stage_corners {name corners} {
    read_kit_corners $corners
    read_blocks 0
    read_db $::build/$name.odb
    read_constraints $::env(FLOW_SDC)
    read_kit_rc
}

# Worst slack and total negative slack of one corner, in ps
proc corner_slack {corner path_delay} {
    set worst [worst_slack -$path_delay -corner $corner]
    set total [total_negative_slack -$path_delay -corner $corner]
    return [list $worst $total]
}

# Cells and area of a filled layout, fillers left out
proc write_routed_figures {file} {
    set cells 0
    set cell_area 0.0
    set fillers 0
    set slvt 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
            continue
        }
        if {[$master getType] eq "CORE_SPACER"} {
            incr fillers
            continue
        }
        incr cells
        set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        if {[string match *_ASAP7_75t_SL [$master getName]]} {
            incr slvt
        }
    }
    set stream [open $file w]
    puts $stream [format "cells           %d" $cells]
    puts $stream [format "slvt_share_pct  %.1f" [expr {100.0 * $slvt / $cells}]]
    puts $stream [format "cell_area_um2   %.1f" $cell_area]
    puts $stream [format "fillers         %d" $fillers]
    close $stream
}

proc write_corner_figures {file corners} {
    set stream [open $file a]
    foreach corner $corners {
        lassign [corner_slack $corner max] worst total
        puts $stream [format "setup_wns_ps_%-4s %.1f" $corner $worst]
        puts $stream [format "setup_tns_ps_%-4s %.1f" $corner $total]
        lassign [corner_slack $corner min] worst total
        puts $stream [format "hold_wns_ps_%-5s %.1f" $corner $worst]
        puts $stream [format "hold_tns_ps_%-5s %.1f" $corner $total]
    }
    close $stream
}

proc report_corner_paths {prefix corners} {
    foreach corner $corners {
        report_checks -corner $corner -path_delay max -group_path_count 10 \
            -fields {slew capacitance fanout} > $::reports/${prefix}_setup_$corner.rpt
        report_checks -corner $corner -path_delay min -group_path_count 10 \
            -fields {slew capacitance fanout} > $::reports/${prefix}_hold_$corner.rpt
    }
}
