source flow/lib/stage.tcl
source flow/lib/macros.tcl
source flow/lib/pins.tcl
source flow/mcr_top/setup.tcl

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

# The slices stand on the port strip, off the top's M4 tracks, and their ring and
# scan pins lie on their own M4 tracks at the west and east edges. The top's M4 tracks are laid
# again to continue the slices' tracks; on the kit's tracks the router found no access to those
# 1,071 pins (DRT-0073).
set block [ord::get_db_block]
set layer [[ord::get_db_tech] findLayer M4]
set grid [$block findTrackGrid $layer]
set x_offset [ord::dbu_to_microns [lindex [$grid getGridPatternX 0] 0]]
set x_pitch  [ord::dbu_to_microns [lindex [$grid getGridPatternX 0] 2]]
set y_pitch  [ord::dbu_to_microns [lindex [$grid getGridPatternY 0] 2]]
set y_offset [ord::dbu_to_microns [lindex [$grid getGridPatternY 0] 0]]
set row_height 0.27
set slice_lly [expr {$core_lly + $port_strip_rows * $row_height}]
set slice_y_offset [expr {fmod($slice_lly + $y_offset, $y_pitch)}]
odb::dbTrackGrid_destroy $grid
make_tracks M4 -x_offset $x_offset -x_pitch $x_pitch -y_offset $slice_y_offset -y_pitch $y_pitch

# SLICES
# u_slice_0 at the west end. The row of slices is centred in the core, and the channels and the
# margins beside the row carry hard placement blockages, so the band and the port strip alone hold
# the top's cells.
set slices {}
foreach inst [block_insts_of $slice_master] {
    if {![regexp {^u_slice_(\d+)$} [$inst getName] -> index]} {
        error "slice instance [$inst getName] is not named u_slice_N"
    }
    lappend slices [list $index $inst]
}
set slices [lmap entry [lsort -integer -index 0 $slices] {lindex $entry 1}]
if {[llength $slices] != $slice_count} {
    error "expected $slice_count slices, found [llength $slices]"
}
lassign [macro_size [lindex $slices 0]] slice_width slice_height
set site_width 0.054
set row_width [expr {$slice_count * $slice_width + ($slice_count - 1) * $slice_channel}]
set row_llx [snap_down [expr {$core_llx + ($core_urx - $core_llx - $row_width) / 2}] $slice_grid]
if {$row_llx < $core_llx} {
    error "the row of slices starts at $row_llx um, west of the core"
}
set slice_top [expr {$slice_lly + $slice_height}]

set x $row_llx
set spans {}
foreach slice $slices {
    place_macro_fixed $slice $x $slice_lly R0
    lappend spans [list $x [expr {$x + $slice_width}]]
    set x [expr {$x + $slice_width + $slice_channel}]
}
set previous $core_llx
foreach span $spans {
    lassign $span llx urx
    if {$llx > $previous} {
        create_blockage -region [list $previous $slice_lly $llx $slice_top]
    }
    set previous $urx
}
if {$core_urx > $previous} {
    create_blockage -region [list $previous $slice_lly $core_urx $slice_top]
}

# PORT STRIP
# The strip holds the stream ports' buffers, which come in with the clock tree, and spare cells.
# Global placement would also pull the band's registers for the slices' side pins into it, so it
# is blocked until the spares are placed.
create_blockage -region [list $core_llx $core_lly $core_urx [expr {$slice_lly - $empty_rows * $row_height}]]

# TAPS
# A halo as wide as a channel takes the rows out of the channels and margins, so no tap or
# endcap stands under their blockages.
# Two rows are also left out above and below the slices: the rail of a row that starts on their
# edge overlaps their obstruction on M1 and M2, and the next row's supply stubs on M5 would stand
# within 0.13 um of their pins.
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $slice_channel -halo_width_y [expr {$empty_rows * $row_height}]

# POWER
source flow/mcr_top/pdn.tcl

# PINS
# Per-slice buses are packed with slice 0 in the lowest bits, so a bit's slice is its index over
# the bus width divided by the slice count.
set middle [expr {$die_width / 2}]
set window_from [expr {$middle - $middle_window / 2}]
set window_to   [expr {$middle + $middle_window / 2}]
set groups [list [list top $window_from $window_to $middle_ports]]
set band_from [expr {$slice_top + 0.5}]
set band_to   [expr {$core_ury - 0.5}]
lappend groups [list right $band_from $band_to $east_ports]
lappend groups [list left $band_from $band_to $west_ports]

set per_slice [dict create]
foreach pattern $per_slice_ports {
    foreach port [get_ports -quiet $pattern] {
        set name [get_property $port name]
        if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
            dict lappend per_slice $base $bit
        } else {
            error "per-slice port $name is not a bus"
        }
    }
}
set slice_pins [lrepeat $slice_count {}]
dict for {base bits} $per_slice {
    set width [expr {[tcl::mathfunc::max {*}$bits] + 1}]
    if {$width % $slice_count != 0} {
        error "bus $base of $width bits does not split into $slice_count slices"
    }
    set slice_bits [expr {$width / $slice_count}]
    foreach bit $bits {
        set index [expr {$bit / $slice_bits}]
        lset slice_pins $index [concat [lindex $slice_pins $index] [list "$base\[$bit\]"]]
    }
}
for {set index 0} {$index < $slice_count} {incr index} {
    lassign [lindex $spans $index] llx urx
    set north {}
    set south {}
    foreach name [lindex $slice_pins $index] {
        if {[string match sb_* $name]} {
            lappend north $name
        } else {
            lappend south $name
        }
    }
    # The middle window cuts into the spans of the two middle slices.
    set from $llx
    set to $urx
    if {$from < $window_to && $to > $window_from} {
        if {$middle > ($llx + $urx) / 2} {
            set to [expr {$window_from - 0.5}]
        } else {
            set from [expr {$window_to + 0.5}]
        }
    }
    lappend groups [list top $from $to $north] [list bottom $llx $urx $south]
}
constrain_pin_groups $groups {}
place_pins -hor_layers $horizontal_pin_layers -ver_layers $vertical_pin_layers

run_hook POST_FLOORPLAN_TCL

report_design_area
save_stage 1_floorplan
