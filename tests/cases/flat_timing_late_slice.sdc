source constraints/mcr_top_func.sdc

# SLICE 3 CLOCKED LATE
# Every clock buffer of slice 3 is slowed to 135%, so that its registers are clocked about 60 ps
# after the band registers that they talk to.
set_timing_derate -early -cell_delay 1.35 [get_cells u_slice_3/clkbuf_*]
set_timing_derate -late -cell_delay 1.35 [get_cells u_slice_3/clkbuf_*]
