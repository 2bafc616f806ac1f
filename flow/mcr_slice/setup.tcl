# OUTLINE
# Placed cells (synthesized area x 1.15) and the six SRAMs over a core of 50% utilization. The
# first synthesis gave 5,520 um2 of cells, so the core holds 6,350 + 2,905 um2 at 50%, or about
# 18,510 um2. The width follows from the top's 5:1 die with a band of about 31 um, which the top's
# own wiring needs (the plan, "Band height"). The figures are whole sites
# (0.054 um, 2,187 of them) and rows (0.27 um, 606 of them).
set die_width            118.098
set die_height           163.620
set core_margin          1.080
set target_utilization   0.50
set placed_growth        1.15
set utilization_band     0.05

# SRAM COLUMNS
# Three SRAMs line each of the west and east edges of the core, group banks at the north. The
# west column is mirrored so that every SRAM's pins face the datapath in the middle.
set group_bank_master    fakeram7_256x34
set copy_bank_master     fakeram_256x64
set sram_column_gap      1.080
set macro_halo           1.080

# Hold buffers into the SRAM pins (about five an input) need free rows beside the pin edge.
set hold_room_width      3.000
set hold_room_density    50

# PINS
# Rows of {edge from to patterns}, in um along the edge from its west or south end. The datapath
# span lies between the SRAM columns with their hold room. Broadcast inputs enter over the west
# group banks and the counts and releases leave over the east ones. The configuration ring and
# the scan chains cross the slice from west to east below the SRAM columns: their windows on the
# west and east edges run from side_pin_from up to the lowest SRAM's keep-out, less
# side_pin_clearance, which the floorplan takes from the placed SRAMs.
set datapath_margin      21.0
set datapath_from        $datapath_margin
set datapath_to          [expr {$die_width - $datapath_margin}]
set pin_groups [list \
    [list top     $datapath_from $datapath_to {sb_*}] \
    [list top     2.0 [expr {$datapath_from - 1}] {rst_n slice_id* bcast_valid bcast_slot bcast_group* bcast_handle* bcast_length* bcast_pkey*}] \
    [list top     [expr {$datapath_to + 1}] [expr {$die_width - 2}] {bcast_stall cnt_* rel_*}] \
    [list bottom  $datapath_from $datapath_to {axis_*}]]
set side_pin_groups [list \
    [list left    {ring_in_* scan_in* scan_en scan_mode}] \
    [list right   {ring_out_* scan_out*}]]
set side_pin_from        2.0
set side_pin_clearance   1.0
set clock_port           core_clk
set vertical_pin_layers   {M3 M5}
set horizontal_pin_layers {M4}

# LAYERS
set min_routing_layer    M2
set max_routing_layer    M6
set supply_pin_layer     M6

# TAPS
set tap_master           TAPCELL_ASAP7_75t_L
set tap_distance         25

# PLACEMENT
set place_density        0.60

# TIMING
# Hold margin at the ports that meet the top's registers, in ps, against a later slice clock there
# (see the constraints)
set ::stream_hold_margin 20
