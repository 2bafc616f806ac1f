# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Follow-pin rails and M5 and M6 straps serve the band's rows. M9 and M8 straps of the widest
# width the kit allows cover the whole die, and the top's supply pins are the M9 straps, where the
# bumps land. M7 straps every 5.376 um a rail carry the current down onto the M6 straps of the band
# and of the slices. Stacked vias from M9 straight to M6 left most M8 crossings without vias, and
# the drop reached 5.4%; through M7 straps every crossing is joined.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.08
# The M6 pair stands in the middle of the port strip, which puts the next pairs above the slices
# 3.6 um clear of their north edge and its pins.
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 0.348
# M7 straps take the widest width of the kit's table, centred on M7 tracks (0.016 um plus a
# multiple of 0.064 um from the die's edge, and the core starts 1.08 um in). M8 and M9 straps of
# 2.0 um must stand 1.0 um apart along their length.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 2.016 -pitch 5.376 -offset 2.968
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.24 -pitch 6.48 -offset 1.96
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.24 -pitch 6.48 -offset 1.96
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# SLICE GRID
# Each slice's supply pins are its M6 straps; the M7 straps cross them and are joined there.
define_pdn_grid -name slices -voltage_domains CORE -macro -cells $slice_master
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.078 0.078}

# SLICE EDGES
# An M7 strap in a channel close to a slice would join the channel's M6 strap with a via whose
# M6 ends 0.056 um from the slice's obstruction, below the kit's spacing. M6 is kept out of a
# 0.3 um margin along the slices' sides while the grid is built.
set block [ord::get_db_block]
set edge_margin [ord::microns_to_dbu 0.3]
set edge_keepouts {}
foreach inst [block_insts_of $slice_master] {
    set box [$inst getBBox]
    foreach {left right} [list [expr {[$box xMin] - $edge_margin}] [$box xMin] [$box xMax] [expr {[$box xMax] + $edge_margin}]] {
        lappend edge_keepouts [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer M6] \
            $left [$box yMin] $right [$box yMax]]
    }
}

pdngen

foreach keepout $edge_keepouts {
    odb::dbObstruction_destroy $keepout
}
