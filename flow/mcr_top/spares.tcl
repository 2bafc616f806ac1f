source flow/lib/spares.tcl

# SPARE CELLS
# The slices bring their own spares, so the top's stand in the band above them and in the port
# strip below them. The channels and margins beside the slices carry hard blockages and hold no
# cells.
set spare_block [ord::get_db_block]
set spare_core [$spare_block getCoreArea]
set spare_band_bottom [ord::dbu_to_microns [$spare_core yMin]]
set spare_slice_bottom [ord::dbu_to_microns [$spare_core yMax]]
foreach inst [all_macros] {
    set spare_band_bottom [expr {max($spare_band_bottom, [ord::dbu_to_microns [[$inst getBBox] yMax]])}]
    set spare_slice_bottom [expr {min($spare_slice_bottom, [ord::dbu_to_microns [[$inst getBBox] yMin]])}]
}

# PORT STRIP
# Global placement is done, so the strip's blockage goes, and the strip takes a small cluster
# every 30 um in its middle rows: its cells lie up to 150 um from the band's nodes.
set spare_strip_top [expr {$spare_slice_bottom - $::empty_rows * $::spare_row_height}]
foreach blockage [$spare_block getBlockages] {
    if {[ord::dbu_to_microns [[$blockage getBBox] yMax]] <= $spare_strip_top + 1e-6} {
        odb::dbBlockage_destroy $blockage
    }
}
set spare_core_llx [ord::dbu_to_microns [$spare_core xMin]]
set spare_core_urx [ord::dbu_to_microns [$spare_core xMax]]
set spare_strip_y [expr {([ord::dbu_to_microns [$spare_core yMin]] + $spare_strip_top) / 2}]
set spare_strip_count [expr {int(ceil(($spare_core_urx - $spare_core_llx) / 30.0))}]
set spare_strip_step [expr {($spare_core_urx - $spare_core_llx) / $spare_strip_count}]
set spare_clock [[$spare_block findBTerm core_clk] getNet]
for {set index 0} {$index < $spare_strip_count} {incr index} {
    set x [expr {$spare_core_llx + ($index + 0.5) * $spare_strip_step}]
    lassign [spare_make_unit [format spare_s%02d $index] $::spare_edge_masters $spare_clock] flops gates tie
    spare_place_cluster [concat $flops $gates $tie] $x $spare_strip_y 2.0
}
puts "spares: $spare_strip_count clusters in the port strip"

# BAND
set spare_region [list $spare_core_llx $spare_band_bottom $spare_core_urx [ord::dbu_to_microns [$spare_core yMax]]]
place_spare_cells $spare_region 30.0 7.5 0.025 core_clk
