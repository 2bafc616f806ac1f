# The slice's own sources, as its design file lists them, so a change in the top redoes no slice stage
mcr_slice_RTL             = $(shell python3 -c "import json; print(' '.join(json.load(open('designs/mcr_slice.json'))['files']))")
mcr_slice_SDC            ?= constraints/mcr_slice_func.sdc
mcr_slice_BLACKBOXES      =
mcr_slice_BLOCK_LEFS      =
mcr_slice_BLOCK_LIBS      =
mcr_slice_STAGE_FILES     = flow/mcr_slice/setup.tcl flow/mcr_slice/floorplan.tcl flow/mcr_slice/pdn.tcl

# Scan insertion hooks: flop swap after the floorplan, stitching by location after placement
mcr_slice_POST_FLOORPLAN_TCL    = flow/mcr_slice/scan_swap.tcl
mcr_slice_POST_GLOBAL_PLACE_TCL = flow/mcr_slice/scan_stitch.tcl flow/mcr_slice/spares.tcl
