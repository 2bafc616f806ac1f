source flow/lib/stage.tcl
source flow/lib/macros.tcl
source flow/lib/pins.tcl
source flow/mcr_slice/setup.tcl

open_netlist

# OUTLINE
set core_llx $core_margin
set core_lly $core_margin
set core_urx [expr {$die_width - $core_margin}]
set core_ury [expr {$die_height - $core_margin}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_llx $core_lly $core_urx $core_ury]
make_kit_tracks
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# SRAM COLUMNS
# Group banks 0 and 1 on the west side, 2 and 3 on the east, each above its side's copy bank.
set group_banks [block_insts_of $group_bank_master]
set copy_banks  [block_insts_of $copy_bank_master]
if {[llength $group_banks] != 4 || [llength $copy_banks] != 2} {
    error "expected 4 group banks and 2 copy banks, found [llength $group_banks] and [llength $copy_banks]"
}
set columns [list \
    west [list [lindex $group_banks 0] [lindex $group_banks 1] [lindex $copy_banks 0]] \
    east [list [lindex $group_banks 2] [lindex $group_banks 3] [lindex $copy_banks 1]]]

set row_height  0.270
set site_width  0.054
# The SRAMs' pins are 0.024 um tall on M4, so each bank stands on a multiple of 2.16 um, which is
# a whole number of rows (0.27 um) and of M4 tracks (0.048 um) and puts every pin on a track.
set macro_y_step 2.160

# The hold room starts behind the endcaps at the ends of the cut rows, which it must not cover.
set endcap_room 0.216
set lowest_keep_out $core_ury
foreach {side banks} $columns {
    set top $core_ury
    foreach bank $banks {
        lassign [macro_size $bank] width height
        set y [snap_down [expr {$top - $height}] $macro_y_step]
        if {$side eq "west"} {
            set x $core_llx
            set orientation MY
            set room_from [expr {$x + $width + $macro_halo + $endcap_room}]
            set room [list $room_from $y [expr {$room_from + $hold_room_width}] [expr {$y + $height}]]
        } else {
            set x [expr {$core_llx + [snap_down [expr {$core_urx - $width - $core_llx}] $site_width]}]
            set orientation R0
            set room_to [expr {$x - $macro_halo - $endcap_room}]
            set room [list [expr {$room_to - $hold_room_width}] $y $room_to [expr {$y + $height}]]
        }
        place_macro_fixed $bank $x $y $orientation

        # The halo is a hard blockage so that global placement keeps out of it too, not only the
        # rows that the taps step cuts.
        set keep_out [list [expr {max($core_llx, $x - $macro_halo)}] [expr {max($core_lly, $y - $macro_halo)}] \
            [expr {min($core_urx, $x + $width + $macro_halo)}] [expr {min($core_ury, $y + $height + $macro_halo)}]]
        create_blockage -region $keep_out
        set lowest_keep_out [expr {min($lowest_keep_out, [lindex $keep_out 1])}]
        create_blockage -region $room -max_density $hold_room_density
        puts [format "macro %-40s %-16s %s %8.3f %8.3f" [$bank getName] [[$bank getMaster] getName] $orientation $x $y]
        set top [expr {$y - $sram_column_gap}]
    }
}

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# POWER
source flow/mcr_slice/pdn.tcl

# PINS
# The clock enters at the middle of the north edge, over the datapath; the rest go by group. The
# ring and scan pins on the west and east edges stay below the lowest SRAM's keep-out, so that
# none faces an SRAM's obstruction.
set side_pin_to [expr {$lowest_keep_out - $side_pin_clearance}]
if {$side_pin_to - $side_pin_from < 20.0} {
    error "the side pin window $side_pin_from-$side_pin_to um is too short"
}
foreach group $side_pin_groups {
    lassign $group edge patterns
    lappend pin_groups [list $edge $side_pin_from $side_pin_to $patterns]
}
place_pin -pin_name $clock_port -layer [lindex $vertical_pin_layers end] \
    -location [list [expr {$die_width / 2}] $die_height] -force_to_die_boundary
constrain_pin_groups $pin_groups [list $clock_port]
place_pins -hor_layers $horizontal_pin_layers -ver_layers $vertical_pin_layers

run_hook POST_FLOORPLAN_TCL

# REPORTS
report_design_area
save_stage 1_floorplan
