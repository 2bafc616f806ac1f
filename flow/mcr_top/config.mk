mcr_top_RTL               = $(wildcard rtl/*.sv)
mcr_top_SDC              ?= constraints/mcr_top_func.sdc
mcr_top_BLACKBOXES        = mcr_slice
# The top is placed and routed against the routed slice's abstract and its timing views.
mcr_top_BLOCK_LEFS        = $(BUILD)/mcr_slice/views/mcr_slice.lef
mcr_top_BLOCK_LIBS        = $(BUILD)/mcr_slice/views/mcr_slice_ss.lib
mcr_top_STAGE_FILES       = flow/mcr_top/setup.tcl flow/mcr_top/floorplan.tcl flow/mcr_top/pdn.tcl

# Scan insertion hooks: flop swap after the floorplan, stitching by location after placement
mcr_top_POST_FLOORPLAN_TCL    = flow/mcr_top/scan_swap.tcl
mcr_top_POST_GLOBAL_PLACE_TCL = flow/mcr_top/scan_stitch.tcl flow/mcr_top/spares.tcl
