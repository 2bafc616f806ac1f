source flow/lib/spares.tcl

# SPARE CELLS
# A 30 um grid over the core, and a 7.5 um pitch along the inner edges of the SRAM columns, where
# the channel beside the slice is otherwise too far from a spare flop. The tree and repair add
# about 8% of cell area by the routed slice, so 2.5% here leaves the spares above 2% there. The
# south corners of the core get a small cluster each: from the nearest grid node they lie about
# 23 um away, and a channel's south end in the top lies beyond them.
set spare_core [[ord::get_db_block] getCoreArea]
set spare_region [list [ord::dbu_to_microns [$spare_core xMin]] [ord::dbu_to_microns [$spare_core yMin]] \
    [ord::dbu_to_microns [$spare_core xMax]] [ord::dbu_to_microns [$spare_core yMax]]]
lassign $spare_region spare_llx spare_lly spare_urx spare_ury
set spare_corners [list [list [expr {$spare_llx + 1.5}] [expr {$spare_lly + 0.5}]] \
    [list [expr {$spare_urx - 1.5}] [expr {$spare_lly + 0.5}]]]
place_spare_cells $spare_region 30.0 7.5 0.025 core_clk $spare_corners
