# STAGE FIGURES
# Cell counts and areas by kind, utilization of the core, and slack at the loaded corner.

proc write_figures {file} {
    set block [ord::get_db_block]
    set cells 0
    set taps 0
    set cell_area 0.0
    set tap_area 0.0
    set macros 0
    set macro_area 0.0
    set slvt 0
    set rvt 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        if {[$master isBlock]} {
            incr macros
            set macro_area [expr {$macro_area + $area}]
        } elseif {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
            incr taps
            set tap_area [expr {$tap_area + $area}]
        } else {
            incr cells
            set cell_area [expr {$cell_area + $area}]
            switch -glob -- [$master getName] {
                *_ASAP7_75t_SL { incr slvt }
                *_ASAP7_75t_R  { incr rvt }
            }
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
    set utilization [expr {($cell_area + $tap_area + $macro_area) / $core_area}]

    set stream [open $file w]
    puts $stream [format "cells           %d" $cells]
    puts $stream [format "slvt_cells      %d" $slvt]
    puts $stream [format "slvt_share_pct  %.1f" [expr {$cells ? 100.0 * $slvt / $cells : 0}]]
    puts $stream [format "rvt_cells       %d" $rvt]
    puts $stream [format "cell_area_um2   %.1f" $cell_area]
    puts $stream [format "taps            %d" $taps]
    puts $stream [format "macros          %d" $macros]
    puts $stream [format "macro_area_um2  %.1f" $macro_area]
    puts $stream [format "core_area_um2   %.1f" $core_area]
    puts $stream [format "utilization_pct %.1f" [expr {100.0 * $utilization}]]
    if {[llength [all_clocks]] > 0} {
        set worst [expr {1e12 * [sta::worst_slack_cmd max]}]
        puts $stream [format "worst_slack_ps  %.1f" $worst]
        puts $stream [format "wns_ps          %.1f" [expr {min(0.0, $worst)}]]
        puts $stream [format "tns_ps          %.1f" [expr {1e12 * [sta::total_negative_slack_cmd max]}]]
    }
    close $stream
    puts [exec cat $file]
}
