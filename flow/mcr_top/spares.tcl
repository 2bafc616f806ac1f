source flow/lib/spares.tcl

# SPARE CELLS
# The slices bring their own spares, so the top's stand in the band above them alone. The
# channels and margins beside the slices carry hard blockages and hold no cells.
set spare_core [[ord::get_db_block] getCoreArea]
set spare_band_bottom [ord::dbu_to_microns [$spare_core yMin]]
foreach inst [all_macros] {
    set spare_band_bottom [expr {max($spare_band_bottom, [ord::dbu_to_microns [[$inst getBBox] yMax]])}]
}
set spare_region [list [ord::dbu_to_microns [$spare_core xMin]] $spare_band_bottom \
    [ord::dbu_to_microns [$spare_core xMax]] [ord::dbu_to_microns [$spare_core yMax]]]
place_spare_cells $spare_region 30.0 7.5 0.025 core_clk
