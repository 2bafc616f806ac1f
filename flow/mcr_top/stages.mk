# TOP AFTER PLACEMENT
# Clock tree, global route and detailed route of the top, each saving a database, a DEF and a
# netlist, and redone when its stage key changes. The slices are timed through the routed
# slice's view of each corner. The router takes 8 threads, the other stages 4.
mcr_top_VIEW_LIB_SS := $(mcr_slice_DIR)/views/mcr_slice_ss.lib
mcr_top_VIEW_LIB_FF := $(mcr_slice_DIR)/views/mcr_slice_ff.lib
mcr_top_SLICE_CLOCK := $(mcr_slice_DIR)/views/mcr_slice_clock_ss.txt $(mcr_slice_DIR)/views/mcr_slice_clock_ff.txt
TOP_STAGE_LIB       := $(CORNER_LIB) flow/mcr_top/corners.tcl flow/mcr_top/setup.tcl flow/mcr_top/port_buffers.tcl
top_run              = $(mcr_top_ENV) FLOW_BLOCK_LIBS_SS=$(mcr_top_VIEW_LIB_SS) FLOW_BLOCK_LIBS_FF=$(mcr_top_VIEW_LIB_FF) \
                       FLOW_BLOCK_CLOCK_SS=$(mcr_slice_DIR)/views/mcr_slice_clock_ss.txt \
                       FLOW_BLOCK_CLOCK_FF=$(mcr_slice_DIR)/views/mcr_slice_clock_ff.txt \
                       $(PLACE_ROUTE) -threads $(1) -log $(mcr_top_DIR)/$(2).log $(3) > /dev/null \
                       || { tail -20 $(mcr_top_DIR)/$(2).log; exit 1; }

$(mcr_top_DIR)/keys/cts.key: FORCE $(mcr_top_DIR)/keys/place.key $(mcr_top_VIEW_LIB_SS) $(mcr_top_VIEW_LIB_FF) $(mcr_top_SLICE_CLOCK)
	$(call update_key,$(mcr_top_DIR)/keys/place.key flow/mcr_top/clock.tcl $(TOP_STAGE_LIB) $(PLACE_LIB) $(KIT_LIBS_FF) $(mcr_top_VIEW_LIB_SS) $(mcr_top_VIEW_LIB_FF) $(mcr_top_SLICE_CLOCK),$(STAGE_THREADS))

$(mcr_top_DIR)/3_cts.odb: $(mcr_top_DIR)/keys/cts.key $(mcr_top_DIR)/2_place.odb
	@echo "clock tree of mcr_top"
	@$(call top_run,$(STAGE_THREADS),3_cts,flow/mcr_top/clock.tcl)

$(mcr_top_DIR)/keys/groute.key: FORCE $(mcr_top_DIR)/keys/cts.key
	$(call update_key,$(mcr_top_DIR)/keys/cts.key flow/mcr_top/global_route.tcl $(TOP_STAGE_LIB),$(ROUTE_THREADS))

$(mcr_top_DIR)/4_groute.odb: $(mcr_top_DIR)/keys/groute.key $(mcr_top_DIR)/3_cts.odb
	@echo "global route of mcr_top"
	@$(call top_run,$(ROUTE_THREADS),4_groute,flow/mcr_top/global_route.tcl)

$(mcr_top_DIR)/keys/route.key: FORCE $(mcr_top_DIR)/keys/groute.key
	$(call update_key,$(mcr_top_DIR)/keys/groute.key flow/mcr_top/route.tcl $(TOP_STAGE_LIB),$(ROUTE_THREADS))

$(mcr_top_DIR)/5_route.odb: $(mcr_top_DIR)/keys/route.key $(mcr_top_DIR)/4_groute.odb
	@echo "detailed route of mcr_top"
	@$(call top_run,$(ROUTE_THREADS),5_route,flow/mcr_top/route.tcl)

# The ECO stage repairs slew and capacitance on the extracted wires, routes the changed nets, and
# adds the fill.
$(mcr_top_DIR)/keys/eco.key: FORCE $(mcr_top_DIR)/keys/route.key
	$(call update_key,$(mcr_top_DIR)/keys/route.key flow/mcr_top/eco.tcl $(TOP_STAGE_LIB),$(ROUTE_THREADS))

$(mcr_top_DIR)/final.odb: $(mcr_top_DIR)/keys/eco.key $(mcr_top_DIR)/5_route.odb
	@echo "ECO on the extracted wires of mcr_top"
	@$(call top_run,$(ROUTE_THREADS),6_eco,flow/mcr_top/eco.tcl)

# TOP GDS
# The kit's cells and the routed slice's own GDS are merged into the routed DEF, the slice as a
# macro cell of its own. The slice's LEF joins the layer map's list, so that its pins and
# obstructions are read with the DEF.
mcr_top_SLICE_GDS := $(mcr_slice_DIR)/final.gds

$(mcr_top_DIR)/keys/gds.key: FORCE $(mcr_top_DIR)/keys/eco.key $(mcr_top_SLICE_GDS)
	$(call update_key,$(mcr_top_DIR)/keys/eco.key $(KIT_GDS) $(mcr_top_SLICE_GDS) $(mcr_top_BLOCK_LEFS) $(KIT_DIR)/KLayout/asap7.lyt,$(GDS_EMPTY_CELLS))

$(mcr_top_DIR)/final.gds: $(mcr_top_DIR)/keys/gds.key $(mcr_top_DIR)/final.odb
	@echo "GDS of mcr_top"
	@sed 's|<lef-files>.*</lef-files>|$(foreach lef,$(KIT_LEFS) $(mcr_top_BLOCK_LEFS),<lef-files>$(abspath $(lef))</lef-files>)|' \
	    $(KIT_DIR)/KLayout/asap7.lyt > $(mcr_top_DIR)/asap7.lyt
	@GDS_ALLOW_EMPTY='$(GDS_EMPTY_CELLS)' $(STREAM) -rd design_name=mcr_top -rd in_def=$(mcr_top_DIR)/final.def \
	    -rd in_files="$(KIT_GDS) $(mcr_top_SLICE_GDS)" -rd seal_file= -rd layer_map= -rd out_file=$@ \
	    -rd tech_file=$(mcr_top_DIR)/asap7.lyt -r $(FLOW_HOME)/util/def2stream.py > $(mcr_top_DIR)/gds.log 2>&1 \
	    || { rm -f $@; tail -20 $(mcr_top_DIR)/gds.log; exit 1; }
	@grep -E "ERROR|WARNING" $(mcr_top_DIR)/gds.log | sort | uniq -c | head -5

$(PICTURES)/mcr_top_route.png: $(mcr_top_DIR)/final.odb flow/lib/image.tcl
	@mkdir -p $(@D)
	FLOW_DEF=$(mcr_top_DIR)/final.def FLOW_BLOCK_LEFS="$(mcr_top_BLOCK_LEFS)" FLOW_IMAGES=$(@D) \
	FLOW_IMAGE_NAME=mcr_top_route FLOW_IMAGE_WIDTH=1600 FLOW_IMAGE_AREA="401 120 581 198.18" \
	$(VIEW) flow/lib/image.tcl > $(mcr_top_DIR)/pictures_route.log 2>&1 \
	    || { tail -20 $(mcr_top_DIR)/pictures_route.log; exit 1; }
	for picture in $(@D)/mcr_top_route*.png; do convert $$picture -colors 32 -define png:exclude-chunks=date,time PNG8:$$picture; done

.PHONY: cts-top groute-top route-top eco-top gds-top
cts-top:    $(mcr_top_DIR)/3_cts.odb
groute-top: $(mcr_top_DIR)/4_groute.odb
route-top:  $(mcr_top_DIR)/5_route.odb
eco-top:    $(mcr_top_DIR)/final.odb
gds-top:    $(mcr_top_DIR)/final.gds $(PICTURES)/mcr_top_route.png

# TOP HAND-OFF VIEWS
# As the slice's: an abstract LEF and a timing view a corner, each corner in a session of its own,
# with the slice's view of the same corner.
mcr_top_VIEW_LIB_TT := $(mcr_slice_DIR)/views/mcr_slice_tt.lib
mcr_top_VIEWS := $(mcr_top_DIR)/views/mcr_top.lef $(foreach corner,$(VIEW_CORNERS),$(mcr_top_DIR)/views/mcr_top_$(corner).lib \
                 $(mcr_top_DIR)/views/mcr_top_clock_$(corner).txt)

$(mcr_top_DIR)/keys/views.key: FORCE $(mcr_top_DIR)/keys/eco.key
	$(call update_key,$(mcr_top_DIR)/keys/eco.key flow/lib/views.tcl flow/lib/clock.tcl $(KIT_LIBS_TT) $(mcr_top_VIEW_LIB_TT),$(VIEW_CORNERS))

$(mcr_top_VIEWS) &: $(mcr_top_DIR)/keys/views.key $(mcr_top_DIR)/final.odb
	@mkdir -p $(mcr_top_DIR)/views
	@for corner in $(VIEW_CORNERS); do \
	    echo "timing view of mcr_top at $$corner"; \
	    FLOW_VIEW_CORNER=$$corner FLOW_BLOCK_LIBS_TT=$(mcr_top_VIEW_LIB_TT) $(call top_run,$(STAGE_THREADS),views_$$corner,flow/lib/views.tcl); \
	done

.PHONY: views-top
views-top: $(mcr_top_VIEWS)
