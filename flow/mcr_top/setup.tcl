# OUTLINE
# Eight slices side by side along the south edge, west to east, with channels of 5.454 um (101
# sites), a band of 30.78 um (114 rows) between the slices and the north edge for the top's own
# logic, and a strip of four rows below the slices for the buffers of the stream ports. Two rows
# next to the slices stay empty on both sides: a rail on the slices' edge would overlap their
# obstruction, and the supply stubs of the next row would crowd their pins. The slice pitch,
# 123.552 um, is a multiple of the 0.432 um step of sites, M3 and M5, and so is the west edge of
# the row of slices. The channels take what 5:1 leaves beside the row, so that the margins stay
# within a spare flop's reach of the die's edge. The die is 5:1 and made of whole rows and sites.
set slice_master         mcr_slice
set slice_count          8
set slice_channel        5.454
set slice_grid           0.432
set port_strip_rows      6
set empty_rows           2
set die_width            990.900
set die_height           198.180
set core_margin          1.080

# PINS
# The shared-buffer pins of each slice lie above it on the north edge, its stream pins below it
# on the south edge. Descriptors, free handles, clock and reset take the middle of the north
# edge, and the register port and test ports the west end of the band, but for the outputs of the
# chains that run through the eight slices, which leave slice 7 at its east edge and take the
# east end of the band.
set per_slice_ports      {sb_* axis_*}
set middle_window        30.0
set middle_ports         {desc_* free_* core_clk core_rst_n}
set west_ports           {cfg_* scan_*}
set east_ports           [lmap chain {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15} {format {scan_out[%d]} $chain}]
set vertical_pin_layers   {M5 M7}
set horizontal_pin_layers {M4 M6}

# SLICE CLOCK PINS
# The delay buffer and its delay in ps at SS, and how far in um from a slice's own clock buffer
# the tree may be tapped
set slice_pad_buffer     BUFx4f_ASAP7_75t_L
set slice_pad_step       14.0
set slice_tap_reach      80.0
# Delay buffers that the clock step keeps in hand at each slice pin, since the routed wires moved
# the pins by up to 40 ps against the band
set slice_pad_reserve    3

# LAYERS
set min_routing_layer    M2
set max_routing_layer    M7
set supply_pin_layer     M9

# TAPS
set tap_master           TAPCELL_ASAP7_75t_L
set tap_distance         25

# PLACEMENT
set place_density        0.60
