include tools/tools.mk

THREADS ?= 8
BUILD   := build/flow
export THREADS

.PHONY: all FORCE

all: handoff

# KIT
# ASAP7 at the slow corner (SS, 0.63 V, 100 C), LVT as the main threshold voltage and SLVT where
# a path needs it. The scan flops come in by script after the floorplan, and DFFHQx4 has no scan
# twin, so synthesis uses neither.
FLOW_HOME      ?= /opt/orfs/flow
KIT_DIR        := $(FLOW_HOME)/platforms/asap7
SRAMS          := fakeram7_256x34 fakeram_256x64
VTS            := LVT SLVT
kit_libs        = $(filter-out %FAKE.lib,$(foreach vt,$(VTS),$(sort $(wildcard $(KIT_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_$(1)_nldm_*.lib*))))
# The clock-gate wrapper instantiates the RVT ICG, and the constraints drive the ports from an RVT
# buffer, so the RVT sequential and buffer libraries are read too, with every RVT cell barred from
# synthesis and repair.
kit_rvt         = $(wildcard $(KIT_DIR)/lib/NLDM/asap7sc7p5t_SEQ_RVT_$(1)_nldm_*.lib $(KIT_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_$(1)_nldm_*.lib.gz)
KIT_LIBS_SS    := $(call kit_libs,SS) $(call kit_rvt,SS) $(foreach sram,$(SRAMS),$(KIT_DIR)/lib/NLDM/$(sram).lib)
# The fast corner joins the slow one from the clock tree on, for hold; the typical one is read
# only for the timing view of the finished slice.
KIT_LIBS_FF    := $(call kit_libs,FF) $(call kit_rvt,FF) $(foreach sram,$(SRAMS),$(KIT_DIR)/lib/NLDM/$(sram).lib)
KIT_LIBS_TT    := $(call kit_libs,TT) $(call kit_rvt,TT) $(foreach sram,$(SRAMS),$(KIT_DIR)/lib/NLDM/$(sram).lib)
KIT_LEFS       := $(KIT_DIR)/lef/asap7_tech_1x_201209.lef \
                  $(KIT_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                  $(KIT_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
                  $(KIT_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
                  $(foreach sram,$(SRAMS),$(KIT_DIR)/lef/$(sram).lef)
DONT_USE       := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* *_ASAP7_75t_R

# Folder of the Tcl procedures that the constraints source
export SDC_READ_DIR := /opt/signoff

export PLATFORM_DIR := $(KIT_DIR)
export DONT_USE
export KIT_LEFS
export KIT_LIBS := $(KIT_LIBS_SS)
export KIT_LIBS_SS KIT_LIBS_FF KIT_LIBS_TT

# Library files that each stage sources; pictures and views have rules of their own.
FLOORPLAN_LIB := $(addprefix flow/lib/,stage.tcl kit.tcl constraints.tcl macros.tcl pins.tcl)
PLACE_LIB     := $(addprefix flow/lib/,checks.tcl figures.tcl spares.tcl)
SCAN_LIB      := flow/lib/scan.tcl

include flow/mcr_slice/config.mk
include flow/mcr_top/config.mk

# STAGE KEYS
# A key holds the hash of everything that a stage reads. The key file is rewritten only when that
# hash changes, so a stage is redone when the content of its inputs changes, whatever their dates.
# $(1): files, $(2): settings
define update_key
	@mkdir -p $(dir $@)
	@{ echo '$(TOOL_VERSIONS)'; echo '$(2)'; sha256sum $(1); } | sha256sum > $@.new.$$$$ && \
	if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; echo "changed: $@"; fi
endef

# LEVEL RULES
# $(1): level
define level_rules
$(1)_DIR     := $(BUILD)/$(1)
$(1)_NETLIST := $(BUILD)/$(1)/synth/$(1).v
$(1)_ENV      = FLOW_LEVEL=$(1) FLOW_BUILD=$$($(1)_DIR) FLOW_NETLIST=$$($(1)_NETLIST) \
                FLOW_SDC=$$($(1)_SDC) FLOW_BLOCK_LEFS="$$($(1)_BLOCK_LEFS)" \
                FLOW_BLOCK_LIBS="$$($(1)_BLOCK_LIBS)" \
                POST_FLOORPLAN_TCL="$$($(1)_POST_FLOORPLAN_TCL)" \
                POST_GLOBAL_PLACE_TCL="$$($(1)_POST_GLOBAL_PLACE_TCL)"

$$($(1)_DIR)/keys/synth.key: FORCE $$($(1)_BLOCK_LIBS) $$($(1)_BLOCK_LEFS)
	$$(call update_key,$$($(1)_RTL) $$($(1)_SDC) tools/synth.tcl tools/tools.mk $$(KIT_LIBS_SS) $$($(1)_BLOCK_LIBS) $$($(1)_BLOCK_LEFS),$$(DONT_USE) $$($(1)_BLACKBOXES))

$$($(1)_NETLIST): $$($(1)_DIR)/keys/synth.key
	@mkdir -p $$(@D)
	@echo "synthesis of $(1)"
	@SYNTH_TOP=$(1) SYNTH_RTL="$$($(1)_RTL)" SYNTH_SDC=$$($(1)_SDC) SYNTH_OUT_DIR=$$(@D) \
	SYNTH_LIBS="$$(KIT_LIBS_SS) $$($(1)_BLOCK_LIBS)" SYNTH_LEFS="$$(KIT_LEFS) $$($(1)_BLOCK_LEFS)" \
	SYNTH_DONT_USE="$$(DONT_USE)" SYNTH_BLACKBOXES="$$($(1)_BLACKBOXES)" \
	$$(SYNTHESIZE) > $$(@D)/synth.log 2>&1 || { tail -20 $$(@D)/synth.log; exit 1; }
	@tail -4 $$(@D)/synth.log

$$($(1)_DIR)/keys/floorplan.key: FORCE $$($(1)_NETLIST) $$($(1)_BLOCK_LEFS)
	$$(call update_key,$$($(1)_NETLIST) $$($(1)_SDC) $$($(1)_BLOCK_LEFS) $$($(1)_BLOCK_LIBS) $$(FLOORPLAN_LIB) $$($(1)_STAGE_FILES) $$($(1)_POST_FLOORPLAN_TCL) $$(SCAN_LIB),$$($(1)_POST_FLOORPLAN_TCL) $$(DONT_USE))

$$($(1)_DIR)/1_floorplan.odb: $$($(1)_DIR)/keys/floorplan.key
	@echo "floorplan of $(1)"
	@$$($(1)_ENV) $$(PLACE_ROUTE) -threads $$(THREADS) -log $$($(1)_DIR)/1_floorplan.log \
	    flow/$(1)/floorplan.tcl > /dev/null || { tail -20 $$($(1)_DIR)/1_floorplan.log; exit 1; }

$$($(1)_DIR)/keys/place.key: FORCE $$($(1)_DIR)/keys/floorplan.key
	$$(call update_key,$$($(1)_DIR)/keys/floorplan.key flow/$(1)/place.tcl $$(PLACE_LIB) $$(SCAN_LIB) $$($(1)_POST_GLOBAL_PLACE_TCL),$$($(1)_POST_GLOBAL_PLACE_TCL) $$(FLOW_STRICT))

$$($(1)_DIR)/2_place.odb: $$($(1)_DIR)/keys/place.key $$($(1)_DIR)/1_floorplan.odb
	@echo "global placement of $(1)"
	@$$($(1)_ENV) FLOW_STRICT=$$(FLOW_STRICT) $$(PLACE_ROUTE) -threads $$(THREADS) -log $$($(1)_DIR)/2_place.log \
	    flow/$(1)/place.tcl > /dev/null || { tail -20 $$($(1)_DIR)/2_place.log; exit 1; }

$$($(1)_DIR)/images/2_place.png: $$($(1)_DIR)/2_place.odb flow/lib/image.tcl
	@mkdir -p $$(@D)
	FLOW_DEF=$$($(1)_DIR)/2_place.def FLOW_BLOCK_LEFS="$$($(1)_BLOCK_LEFS)" FLOW_IMAGES=$$(@D) \
	$$(VIEW) flow/lib/image.tcl > $$($(1)_DIR)/images.log 2>&1 || { tail -20 $$($(1)_DIR)/images.log; exit 1; }

check-floorplan-$(1): $$($(1)_DIR)/2_place.odb
	FLOW_LEVEL=$(1) FLOW_DEF=$$($(1)_DIR)/2_place.def FLOW_BLOCK_LEFS="$$($(1)_BLOCK_LEFS)" \
	$$(VIEW) scripts/check_floorplan.tcl
endef

$(foreach level,mcr_slice mcr_top,$(eval $(call level_rules,$(level))))

# SLICE ABSTRACT
# The top is placed against the abstract of the slice's placed database.
$(mcr_slice_DIR)/mcr_slice.lef $(mcr_slice_DIR)/mcr_slice_ss.lib &: $(mcr_slice_DIR)/2_place.odb flow/lib/abstract.tcl
	@echo "abstract of mcr_slice"
	@FLOW_LEVEL=mcr_slice FLOW_BUILD=$(mcr_slice_DIR) FLOW_SDC=$(mcr_slice_SDC) $(PLACE_ROUTE) -threads $(THREADS) \
	    -log $(mcr_slice_DIR)/abstract.log flow/lib/abstract.tcl > /dev/null \
	    || { tail -20 $(mcr_slice_DIR)/abstract.log; exit 1; }

# SLICE AFTER PLACEMENT
# Clock tree, global route and detailed route each save a database, a DEF and a netlist, and are
# redone when their stage key changes. The router takes 8 threads, the other stages 4.
ROUTE_THREADS := 8
STAGE_THREADS := 4
CORNER_LIB    := $(addprefix flow/lib/,corners.tcl clock.tcl scan_order.tcl port_buffers.tcl)
slice_run      = $(mcr_slice_ENV) $(PLACE_ROUTE) -threads $(1) -log $(mcr_slice_DIR)/$(2).log $(3) > /dev/null \
                 || { tail -20 $(mcr_slice_DIR)/$(2).log; exit 1; }

$(mcr_slice_DIR)/keys/cts.key: FORCE $(mcr_slice_DIR)/keys/place.key
	$(call update_key,$(mcr_slice_DIR)/keys/place.key flow/mcr_slice/clock.tcl $(CORNER_LIB) $(PLACE_LIB) $(KIT_LIBS_FF),$(STAGE_THREADS))

$(mcr_slice_DIR)/3_cts.odb: $(mcr_slice_DIR)/keys/cts.key $(mcr_slice_DIR)/2_place.odb
	@echo "clock tree of mcr_slice"
	@$(call slice_run,$(STAGE_THREADS),3_cts,flow/mcr_slice/clock.tcl)

$(mcr_slice_DIR)/keys/groute.key: FORCE $(mcr_slice_DIR)/keys/cts.key
	$(call update_key,$(mcr_slice_DIR)/keys/cts.key flow/mcr_slice/global_route.tcl $(CORNER_LIB),$(ROUTE_THREADS))

$(mcr_slice_DIR)/4_groute.odb: $(mcr_slice_DIR)/keys/groute.key $(mcr_slice_DIR)/3_cts.odb
	@echo "global route of mcr_slice"
	@$(call slice_run,$(ROUTE_THREADS),4_groute,flow/mcr_slice/global_route.tcl)

$(mcr_slice_DIR)/keys/route.key: FORCE $(mcr_slice_DIR)/keys/groute.key
	$(call update_key,$(mcr_slice_DIR)/keys/groute.key flow/mcr_slice/route.tcl $(CORNER_LIB),$(ROUTE_THREADS))

$(mcr_slice_DIR)/final.odb: $(mcr_slice_DIR)/keys/route.key $(mcr_slice_DIR)/4_groute.odb
	@echo "detailed route of mcr_slice"
	@$(call slice_run,$(ROUTE_THREADS),5_route,flow/mcr_slice/route.tcl)

# GDS
# The kit's cells are merged into the routed DEF. The kit has no layout of the SRAMs, so they stay
# empty cells, as their LEF shows them. The layer map's LEF paths count from the DEF's folder, so
# a run-time copy of it names them in full.
KIT_GDS         := $(wildcard $(KIT_DIR)/gds/asap7sc7p5t_28_*_220121a.gds)
GDS_EMPTY_CELLS := fakeram.*

$(mcr_slice_DIR)/keys/gds.key: FORCE $(mcr_slice_DIR)/keys/route.key
	$(call update_key,$(mcr_slice_DIR)/keys/route.key $(KIT_GDS) $(KIT_DIR)/KLayout/asap7.lyt,$(GDS_EMPTY_CELLS))

$(mcr_slice_DIR)/final.gds: $(mcr_slice_DIR)/keys/gds.key $(mcr_slice_DIR)/final.odb
	@echo "GDS of mcr_slice"
	@sed 's|<lef-files>.*</lef-files>|$(foreach lef,$(KIT_LEFS),<lef-files>$(abspath $(lef))</lef-files>)|' \
	    $(KIT_DIR)/KLayout/asap7.lyt > $(mcr_slice_DIR)/asap7.lyt
	@GDS_ALLOW_EMPTY='$(GDS_EMPTY_CELLS)' $(STREAM) -rd design_name=mcr_slice -rd in_def=$(mcr_slice_DIR)/final.def \
	    -rd in_files="$(KIT_GDS)" -rd seal_file= -rd layer_map= -rd out_file=$@ \
	    -rd tech_file=$(mcr_slice_DIR)/asap7.lyt -r $(FLOW_HOME)/util/def2stream.py > $(mcr_slice_DIR)/gds.log 2>&1 \
	    || { rm -f $@; tail -20 $(mcr_slice_DIR)/gds.log; exit 1; }
	@grep -E "ERROR|WARNING" $(mcr_slice_DIR)/gds.log | sort | uniq -c | head -5

# HAND-OFF VIEWS
# Abstract LEF, and a timing view a corner, each corner in a session of its own so that no view
# takes another corner's delays.
VIEW_CORNERS := ss ff tt
mcr_slice_VIEWS := $(mcr_slice_DIR)/views/mcr_slice.lef $(foreach corner,$(VIEW_CORNERS),$(mcr_slice_DIR)/views/mcr_slice_$(corner).lib \
                   $(mcr_slice_DIR)/views/mcr_slice_clock_$(corner).txt)

$(mcr_slice_DIR)/keys/views.key: FORCE $(mcr_slice_DIR)/keys/route.key
	$(call update_key,$(mcr_slice_DIR)/keys/route.key flow/lib/views.tcl flow/lib/clock.tcl $(KIT_LIBS_TT),$(VIEW_CORNERS))

$(mcr_slice_VIEWS) &: $(mcr_slice_DIR)/keys/views.key $(mcr_slice_DIR)/final.odb
	@mkdir -p $(mcr_slice_DIR)/views
	@for corner in $(VIEW_CORNERS); do \
	    echo "timing view of mcr_slice at $$corner"; \
	    FLOW_VIEW_CORNER=$$corner $(call slice_run,$(STAGE_THREADS),views_$$corner,flow/lib/views.tcl); \
	done

$(mcr_slice_DIR)/images/final.png: $(mcr_slice_DIR)/final.odb flow/lib/image.tcl
	@mkdir -p $(@D)
	FLOW_DEF=$(mcr_slice_DIR)/final.def FLOW_BLOCK_LEFS= FLOW_IMAGES=$(@D) \
	$(VIEW) flow/lib/image.tcl > $(mcr_slice_DIR)/images.log 2>&1 || { tail -20 $(mcr_slice_DIR)/images.log; exit 1; }

# The build draws the routed layout under build/; the committed copies in runs/ change only by
# make update-runs, run on purpose, so that a build leaves the checkout as it was.
PICTURES := build/pictures

$(PICTURES)/mcr_slice_route.png: $(mcr_slice_DIR)/final.odb flow/lib/image.tcl
	@mkdir -p $(@D)
	FLOW_DEF=$(mcr_slice_DIR)/final.def FLOW_BLOCK_LEFS= FLOW_IMAGES=$(@D) FLOW_IMAGE_NAME=mcr_slice_route \
	FLOW_IMAGE_WIDTH=800 $(VIEW) flow/lib/image.tcl > $(BUILD)/pictures_route.log 2>&1 \
	    || { tail -20 $(BUILD)/pictures_route.log; exit 1; }
	convert $@ -colors 32 -define png:exclude-chunks=date,time PNG8:$@

# PICTURES AND TABLES FOR THE DOCUMENTS
# Run on purpose, never by make signoff: make pictures draws the placed layouts into runs/, and
# make update-runs copies the routed pictures, the spare maps and the flat-timing tables that the
# build and the own checks left under build/ into runs/, where the README and the run records
# point. Each copy names what it came from.
RUNS_COPIES := $(PICTURES)/mcr_slice_route.png $(PICTURES)/mcr_top_route.png $(PICTURES)/mcr_top_route_detail.png \
               build/checks/spare_map/pictures/spares_mcr_slice.png build/checks/spare_map/pictures/spares_mcr_top.png \
               build/checks/flat/flat_timing.csv build/checks/flat_b0/flat_timing_b0.csv

.PHONY: pictures update-runs
update-runs:
	@for file in $(RUNS_COPIES); do \
	    test -f $$file || { echo "update-runs: $$file is missing: build it first"; exit 1; }; \
	done
	@for file in $(RUNS_COPIES); do \
	    if cmp -s $$file runs/$$(basename $$file); then echo "runs/$$(basename $$file): unchanged"; \
	    else cp $$file runs/; echo "runs/$$(basename $$file): copied from $$file"; fi; \
	done

pictures: $(mcr_slice_DIR)/2_place.odb $(mcr_top_DIR)/2_place.odb
	FLOW_DEF=$(mcr_slice_DIR)/2_place.def FLOW_BLOCK_LEFS= FLOW_IMAGES=runs FLOW_IMAGE_NAME=mcr_slice_place \
	FLOW_IMAGE_WIDTH=800 $(VIEW) flow/lib/image.tcl > $(BUILD)/pictures.log 2>&1
	FLOW_DEF=$(mcr_top_DIR)/2_place.def FLOW_BLOCK_LEFS="$(mcr_top_BLOCK_LEFS)" FLOW_IMAGES=runs \
	FLOW_IMAGE_NAME=mcr_top_place FLOW_IMAGE_WIDTH=1600 FLOW_IMAGE_AREA="401 120 581 198.18" \
	$(VIEW) flow/lib/image.tcl >> $(BUILD)/pictures.log 2>&1
	for picture in runs/mcr_slice_place*.png runs/mcr_top_place*.png; do convert $$picture -colors 32 -define png:exclude-chunks=date,time PNG8:$$picture; done

# TARGETS
.PHONY: synth-slice floorplan-slice place-slice abstract-slice images-slice
.PHONY: cts-slice groute-slice route-slice gds-slice views-slice picture-route-slice
.PHONY: synth-top floorplan-top place-top images-top
.PHONY: check-floorplan-mcr_slice check-floorplan-mcr_top check-floorplan test-check-floorplan ci-flow clean-flow

synth-slice:     $(mcr_slice_NETLIST)
floorplan-slice: $(mcr_slice_DIR)/1_floorplan.odb
place-slice:     $(mcr_slice_DIR)/2_place.odb
abstract-slice:  $(mcr_slice_DIR)/mcr_slice.lef
images-slice:    $(mcr_slice_DIR)/images/2_place.png
cts-slice:       $(mcr_slice_DIR)/3_cts.odb
groute-slice:    $(mcr_slice_DIR)/4_groute.odb
route-slice:     $(mcr_slice_DIR)/final.odb
gds-slice:       $(mcr_slice_DIR)/final.gds $(PICTURES)/mcr_slice_route.png
views-slice:     $(mcr_slice_VIEWS)

synth-top:       $(mcr_top_NETLIST)
floorplan-top:   $(mcr_top_DIR)/1_floorplan.odb
place-top:       $(mcr_top_DIR)/2_place.odb
images-top:      $(mcr_top_DIR)/images/2_place.png

check-floorplan: check-floorplan-mcr_slice

# The floorplan check must refuse each kept bad case, with the findings that its .expect file lists.
test-check-floorplan:
	@mkdir -p $(BUILD)/tests
	@for case in tests/cases/check_floorplan_*.def; do \
	    log=$(BUILD)/tests/$$(basename $$case .def).log; \
	    if FLOW_LEVEL=mcr_slice FLOW_DEF=$$case FLOW_BLOCK_LEFS= $(VIEW) scripts/check_floorplan.tcl > $$log 2>&1; then \
	        echo "FAIL: $$case passed the floorplan check"; exit 1; \
	    fi; \
	    while read -r expected; do \
	        grep -q -F -- "$$expected" $$log || { echo "FAIL: $$case lacks the finding '$$expected'"; exit 1; }; \
	    done < $${case%.def}.expect; \
	    echo "ok: $$case refused"; \
	done

# CI: the slice through global placement with every flow check fatal, then the floorplan check
ci-flow:
	$(MAKE) FLOW_STRICT=1 place-slice check-floorplan-mcr_slice test-check-floorplan

clean-flow:
	rm -rf $(BUILD)/mcr_slice $(BUILD)/mcr_top

FORCE:

# NETLIST CHECKS
# Equivalence of the placed netlist with the RTL, a shift through every scan chain and a
# four-state reset run, each on the last netlist of the flow. The top's runs take the slice's
# placed netlist for its eight instances. Each check must refuse its kept bad case in tests/cases/.
include tools/checks.mk

CHECKS         := build/checks
CELL_MODELS    := $(CHECKS)/cells/asap7_cells.v
KIT_MODELS      = $(wildcard $(KIT_DIR)/verilog/stdcell/asap7sc7p5t_*.v) $(KIT_DIR)/verilog/stdcell/empty.v
SRAM_MODELS    := $(foreach sram,$(SRAMS),$(KIT_DIR)/verilog/$(sram).v)
EQUIV_BUDGET_S ?= 1200
# The checks read the placed netlist while the flow is worked on, and the routed one at sign-off.
NETLIST_STAGE  ?= 2_place

$(CELL_MODELS): scripts/cell_models.py
	@mkdir -p $(@D)
	@python3 scripts/cell_models.py $@ $(KIT_MODELS)

mcr_slice_CHECK_NAME    := slice
mcr_slice_CHAINS        := 16
mcr_slice_CLOCKS        := core_clk
mcr_slice_SIM_BLOCKS    :=
mcr_slice_SIM_DEPS      :=
mcr_slice_SIM_DEFINES   :=
mcr_slice_CHAIN_BLOCKS  :=
mcr_top_CHECK_NAME      := top
mcr_top_CHAINS          := 19
mcr_top_CLOCKS          := core_clk cfg_clk
mcr_top_SIM_BLOCKS       = $(mcr_slice_DIR)/$(NETLIST_STAGE).v
mcr_top_SIM_DEPS         = $(mcr_slice_DIR)/$(NETLIST_STAGE).odb
mcr_top_SIM_DEFINES     := +define+LEVEL_TOP
mcr_top_CHAIN_BLOCKS     = --block mcr_slice=$(CHECKS)/scan/mcr_slice/chains.json

# $(1): level, $(2): netlist, $(3): work folder, $(4): time budget in seconds
equiv_run = EQUIV_TOP=$(1) EQUIV_RTL="$($(1)_RTL)" EQUIV_NETLIST=$(2) EQUIV_DIR=$(3) \
            EQUIV_STAGES=$(wildcard $($(1)_DIR)/synth/stages) EQUIV_LIBS="$(KIT_LIBS_SS)" \
            EQUIV_CLOCKS="$($(1)_CLOCKS)" EQUIV_CONSTANTS="scan_en=0 scan_mode=0" \
            EQUIV_SCAN_OUTPUTS=scan_out EQUIV_BLACKBOXES="$($(1)_BLACKBOXES)" EQUIV_BUDGET_S=$(4) $(EQUIV)

# $(1): level, $(2): netlist, $(3): testbench top, $(4): include folder
gate_sim = $(GATE_SIM) $($(1)_SIM_DEFINES) -I scripts -I $(4) $(CELL_MODELS) $(SRAM_MODELS) \
           $($(1)_SIM_BLOCKS) $(2) scripts/$(3).sv --top $(3) > $(4)/sim.log 2>&1

# $(1): level
define netlist_checks
.PHONY: equiv-$($(1)_CHECK_NAME) scan-sim-$($(1)_CHECK_NAME) xcheck-$($(1)_CHECK_NAME)
.PHONY: test-equiv-$($(1)_CHECK_NAME) test-scan-sim-$($(1)_CHECK_NAME) test-xcheck-$($(1)_CHECK_NAME)

equiv-$($(1)_CHECK_NAME): $$($(1)_DIR)/$(NETLIST_STAGE).odb
	@$$(call equiv_run,$(1),$$($(1)_DIR)/$(NETLIST_STAGE).v,$(CHECKS)/equiv/$(1),$(EQUIV_BUDGET_S))

# The driver of one output becomes the other kind of gate, which the proof must refuse.
test-equiv-$($(1)_CHECK_NAME): $$($(1)_DIR)/$(NETLIST_STAGE).odb
	@mkdir -p $(CHECKS)/equiv
	@python3 scripts/netlist_edit.py $$($(1)_DIR)/$(NETLIST_STAGE).v $(CHECKS)/equiv/$(1)_bad.v \
	    --case tests/cases/$(1)_equiv_changed_gate.edit
	@if $$(call equiv_run,$(1),$(CHECKS)/equiv/$(1)_bad.v,$(CHECKS)/equiv/$(1)_bad,600); then \
	    echo "FAIL: the changed netlist of $(1) was proved equal to the RTL"; exit 1; \
	fi
	@grep -q '^1$$$$' $(CHECKS)/equiv/$(1)_bad/result || { echo "FAIL: the changed netlist gave no difference"; exit 1; }
	@echo "ok: tests/cases/$(1)_equiv_changed_gate.edit refused"

$(CHECKS)/scan/$(1)/expect.svh: $$($(1)_DIR)/$(NETLIST_STAGE).odb scripts/scan_chains.py $(if $(filter mcr_top,$(1)),$(CHECKS)/scan/mcr_slice/expect.svh)
	@mkdir -p $$(@D)
	@python3 scripts/scan_chains.py $$($(1)_DIR)/$(NETLIST_STAGE).v $$@ --chains $($(1)_CHAINS) --json $$(@D)/chains.json \
	    $$($(1)_CHAIN_BLOCKS) > $$(@D)/chains.log || { cat $$(@D)/chains.log; rm -f $$@; exit 1; }
	@tail -1 $$(@D)/chains.log

scan-sim-$($(1)_CHECK_NAME): $(CHECKS)/scan/$(1)/expect.svh $(CELL_MODELS)
	@$$(call gate_sim,$(1),$$($(1)_DIR)/$(NETLIST_STAGE).v,scan_shift_tb,$(CHECKS)/scan/$(1)) \
	    || { grep -E 'FAIL|ERROR|error' $(CHECKS)/scan/$(1)/sim.log | head -20; exit 1; }
	@grep -q 'scan shift: PASS' $(CHECKS)/scan/$(1)/sim.log || { echo "FAIL: the scan shift of $(1) did not finish"; exit 1; }
	@grep '^scan shift' $(CHECKS)/scan/$(1)/sim.log

# The chains are traced on the flow's netlist and shifted through the broken one.
test-scan-sim-$($(1)_CHECK_NAME): $(CHECKS)/scan/$(1)/expect.svh $(CELL_MODELS)
	@mkdir -p $(CHECKS)/scan/$(1)_bad
	@cp $(CHECKS)/scan/$(1)/expect.svh $(CHECKS)/scan/$(1)_bad/
	@python3 scripts/netlist_edit.py $$($(1)_DIR)/$(NETLIST_STAGE).v $(CHECKS)/scan/$(1)_bad/netlist.v \
	    --case tests/cases/$(1)_scan_broken_chain.edit
	@if $$(call gate_sim,$(1),$(CHECKS)/scan/$(1)_bad/netlist.v,scan_shift_tb,$(CHECKS)/scan/$(1)_bad); then \
	    echo "FAIL: the broken chain of $(1) passed the scan shift"; exit 1; \
	fi
	@grep 'scan chain .*: FAIL' $(CHECKS)/scan/$(1)_bad/sim.log || { echo "FAIL: the run failed without a chain finding"; exit 1; }
	@echo "ok: tests/cases/$(1)_scan_broken_chain.edit refused"

xcheck-$($(1)_CHECK_NAME): $$($(1)_DIR)/$(NETLIST_STAGE).odb $$($(1)_SIM_DEPS) $(CELL_MODELS)
	@mkdir -p $(CHECKS)/xcheck/$(1)
	@$$(call gate_sim,$(1),$$($(1)_DIR)/$(NETLIST_STAGE).v,xcheck_tb,$(CHECKS)/xcheck/$(1)) \
	    || { grep -E 'ERROR|error' $(CHECKS)/xcheck/$(1)/sim.log | head -20; exit 1; }
	@grep 'x check: PASS' $(CHECKS)/xcheck/$(1)/sim.log || { echo "FAIL: the reset run of $(1) did not finish"; exit 1; }

test-xcheck-$($(1)_CHECK_NAME): $$($(1)_DIR)/$(NETLIST_STAGE).odb $$($(1)_SIM_DEPS) $(CELL_MODELS)
	@mkdir -p $(CHECKS)/xcheck/$(1)_bad
	@python3 scripts/netlist_edit.py $$($(1)_DIR)/$(NETLIST_STAGE).v $(CHECKS)/xcheck/$(1)_bad/netlist.v \
	    --case tests/cases/$(1)_xcheck_unreset_flop.edit
	@if $$(call gate_sim,$(1),$(CHECKS)/xcheck/$(1)_bad/netlist.v,xcheck_tb,$(CHECKS)/xcheck/$(1)_bad); then \
	    echo "FAIL: the flop without reset passed the reset run of $(1)"; exit 1; \
	fi
	@grep 'x check: .*unknown samples' $(CHECKS)/xcheck/$(1)_bad/sim.log || { echo "FAIL: the run failed without an unknown output"; exit 1; }
	@echo "ok: tests/cases/$(1)_xcheck_unreset_flop.edit refused"
endef

$(foreach level,mcr_slice mcr_top,$(eval $(call netlist_checks,$(level))))

.PHONY: check-netlists check-netlist-sims test-check-netlists
check-netlists:      equiv-slice scan-sim-slice xcheck-slice equiv-top scan-sim-top xcheck-top
check-netlist-sims:  scan-sim-slice xcheck-slice scan-sim-top xcheck-top
test-check-netlists: test-equiv-slice test-scan-sim-slice test-xcheck-slice test-equiv-top test-scan-sim-top test-xcheck-top
include flow/mcr_top/stages.mk
include ci.mk
include scripts/layout_checks.mk
include scripts/flat_timing.mk
include eco/eco.mk
include scripts/spare_map.mk

# SIGN-OFF
# Both revisions at both levels. A0's slice and top are built to GDS and views, B0's slice by the
# ECO script on A0's routed slice, and B0's top as A0's with B0's slice. Each of the four is run
# whole through the sign-off command, a slice before its top, whose levels check reads the slice's
# run. The own checks of both revisions follow the two top runs. Independent parts run side
# by side, and a run or check that fails still lets the rest go on, so that every miss is seen; the
# target fails at the end if anything did. SIGNOFF_FLAGS passes --record or --release to each run,
# and the runs that SIGNOFF_RECORD names (mcr_slice, mcr_top, mcr_slice-b0, mcr_top-b0) also get
# --record, which writes their figures to runs/signoff.csv: a configuration's first whole run has
# no row there to be compared with. The command refuses --record beside --release ("write it in a
# run of your own"), so a configuration is released only once a whole run has recorded its row.
SIGNOFF_OUT      := build/signoff
SIGNOFF_JOBS     ?= 6
# Threads of each top run: their single-threaded SDC audits and DRC set their length.
SIGNOFF_TOP_JOBS ?= 8
SIGNOFF_FLAGS    ?=
SIGNOFF_PARALLEL ?= 4
SIGNOFF_RECORD   ?=
SIGNOFF_LOGS     := build/signoff-logs
# A top run holds this lock file for its whole length, so that the two top runs of make signoff take
# turns, and a top run started by hand or from another clone that names the same file waits too. Side
# by side they peaked at 45 GB of the machine's 47 GB, and the kernel killed B0's (run M6).
SIGNOFF_TOP_LOCK ?= build/signoff-top.lock

.PHONY: signoff release signoff-slice signoff-top own-checks views signoff-graph signoff-verdicts
.PHONY: build-a0-slice build-a0-top build-b0-slice build-b0-top
.PHONY: signoff-a0-slice signoff-a0-top signoff-b0-slice signoff-b0-top own-checks-a0 own-checks-b0
.PHONY: handoff-checks-a0 handoff-checks-b0

views: gds-slice views-slice gds-top views-top

# $(1): configuration, $(2): output folder, $(3): name in the logs
# $(4): a lock file that the run holds, if any, $(5): threads, if not SIGNOFF_JOBS
signoff_run = mkdir -p $(SIGNOFF_LOGS); rm -f $(SIGNOFF_LOGS)/$(3).status; echo "sign-off run of $(3)"; \
              status=0; $(if $(4),flock $(4)) signoff run $(1) -j $(or $(5),$(SIGNOFF_JOBS)) $(SIGNOFF_FLAGS) $(if $(filter $(3),$(SIGNOFF_RECORD)),--record) \
                  --out $(2) > $(SIGNOFF_LOGS)/$(3).log 2>&1 || status=$$?; \
              echo $$status > $(SIGNOFF_LOGS)/$(3).status; tail -1 $(SIGNOFF_LOGS)/$(3).log

# $(1): name in the logs, $(2): checks, $(3): settings
own_checks = mkdir -p $(SIGNOFF_LOGS); rm -f $(SIGNOFF_LOGS)/$(1).status; status=0; \
             for check in $(2); do \
                 echo "== $$check" >> $(SIGNOFF_LOGS)/$(1).log; \
                 if $(MAKE) --no-print-directory $$check $(3) >> $(SIGNOFF_LOGS)/$(1).log 2>&1; then \
                     echo "$(1): $$check passed"; else echo "$(1): $$check FAILED"; status=1; fi; \
             done; echo $$status > $(SIGNOFF_LOGS)/$(1).status

# Alone, each level as before
signoff-slice: gds-slice views-slice
	signoff run signoff/mcr_slice.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/mcr_slice

signoff-top: gds-top views-top
	signoff run signoff/mcr_top.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/mcr_top

# BUILDS
# B0's slice starts from A0's routed slice, which its own rules do not rebuild, so it is built in
# a make of its own once A0's slice is there.
build-a0-slice: gds-slice views-slice

build-a0-top: build-a0-slice
	@$(MAKE) --no-print-directory gds-top views-top

build-b0-slice: build-a0-slice
	@$(MAKE) --no-print-directory b0-synth b0-layout b0-views

build-b0-top: build-a0-top build-b0-slice
	@$(MAKE) --no-print-directory b0-top-gds b0-top-views

# RUNS
signoff-a0-slice: build-a0-slice
	@$(call signoff_run,signoff/mcr_slice.toml,$(SIGNOFF_OUT)/mcr_slice,mcr_slice)

signoff-a0-top: signoff-a0-slice build-a0-top
	@$(call signoff_run,signoff/mcr_top.toml,$(SIGNOFF_OUT)/mcr_top,mcr_top,$(SIGNOFF_TOP_LOCK),$(SIGNOFF_TOP_JOBS))

signoff-b0-slice: build-b0-slice
	@$(call signoff_run,signoff/mcr_slice_b0.toml,$(B0_OUT)/mcr_slice,mcr_slice-b0)

# A top run takes 65 to 80 minutes, most of it in its single-threaded SDC audits and its DRC. Two top
# runs side by side took the machine's 47 GB with the own checks beside them (run M2) and alone (run
# M6), so they take turns through SIGNOFF_TOP_LOCK, and the own checks and the hand-off checks of both
# revisions wait for both top runs.
signoff-b0-top: signoff-b0-slice build-b0-top
	@$(call signoff_run,signoff/mcr_top_b0.toml,$(B0_OUT)/mcr_top,mcr_top-b0,$(SIGNOFF_TOP_LOCK),$(SIGNOFF_TOP_JOBS))

# OWN CHECKS
A0_OWN_CHECKS := check-spares check-targets check-ir-split flat-timing check-netlist-sims equiv-slice equiv-top \
                 check-bump-sources
A0_OWN_SETTINGS := SPARES_SLICE_DEF=$(mcr_slice_DIR)/final.def SPARES_TOP_DEF=$(mcr_top_DIR)/final.def \
                   TARGETS_REPORT=final_figures.txt NETLIST_STAGE=final
B0_OWN_CHECKS := b0-equiv test-b0-equiv b0-scan-sim b0-xcheck b0-top-scan-sim b0-top-xcheck b0-gds-compare test-b0-gds-compare \
                 b0-top-unchanged test-b0-top-unchanged \
                 check-spares-b0 check-targets-b0 check-ir-split-b0 flat-timing-b0

own-checks-a0: signoff-a0-top signoff-b0-top
	@$(call own_checks,own-a0,$(A0_OWN_CHECKS),$(A0_OWN_SETTINGS))

own-checks-b0: signoff-a0-top signoff-b0-top
	@$(call own_checks,own-b0,$(B0_OWN_CHECKS))

own-checks: route-slice eco-top
	@$(call own_checks,own-a0,$(A0_OWN_CHECKS),$(A0_OWN_SETTINGS)); exit $$(cat $(SIGNOFF_LOGS)/own-a0.status)

# The hand-off SDC of each revision is timed against its runs' own figures once its top has run,
# beside the own checks; the A0 part also shows the comparison refusing its kept bad cases.
handoff-checks-a0: signoff-a0-top signoff-b0-top
	@$(call own_checks,handoff-a0,check-handoff-sdc test-handoff-sdc)

handoff-checks-b0: signoff-a0-top signoff-b0-top
	@$(call own_checks,handoff-b0,check-handoff-sdc-B0)

signoff-graph: signoff-a0-slice signoff-a0-top signoff-b0-slice signoff-b0-top own-checks-a0 own-checks-b0 \
               handoff-checks-a0 handoff-checks-b0

# The hand-off folders take the SPEF and the verdict of each level's run, so they come last.
HANDOFF_PARTS := handoff

# Every run and check leaves its status; a missing one counts as failed. Each run's line gives the
# command's verdict word as it came, each check's line passed or FAILED, and the last line says
# whether the design is signed off: every configuration SIGNOFF PASS and every check passing.
SIGNOFF_RUNS   := mcr_slice mcr_top mcr_slice-b0 mcr_top-b0
SIGNOFF_CHECKS := own-a0 own-b0 handoff-a0 handoff-b0 handoff
signoff_summary = python3 scripts/signoff_summary.py $(1) --runs $(SIGNOFF_RUNS) --checks $(SIGNOFF_CHECKS)

.PHONY: test-signoff-summary

signoff-verdicts:
	@$(call signoff_summary,$(SIGNOFF_LOGS))

# The summary must call the design not signed off when B0's top ends in SIGNOFF OPEN (exit status
# 0) and every other part passes, and signed off when that run says SIGNOFF PASS instead.
test-signoff-summary:
	@mkdir -p build
	@if $(call signoff_summary,tests/cases/signoff_summary_open) > build/signoff_summary_open.log; then \
	    cat build/signoff_summary_open.log; echo "FAIL: an OPEN run was summed up as signed off"; exit 1; fi
	@grep -q '^mcr_top-b0: OPEN ' build/signoff_summary_open.log \
	    && grep -q '^design NOT signed off: mcr_top-b0 ' build/signoff_summary_open.log \
	    || { cat build/signoff_summary_open.log; echo "FAIL: the OPEN case's lines"; exit 1; }
	@tail -2 build/signoff_summary_open.log
	@$(call signoff_summary,tests/cases/signoff_summary_pass) > build/signoff_summary_pass.log \
	    || { cat build/signoff_summary_pass.log; echo "FAIL: an all-PASS case was not signed off"; exit 1; }
	@echo "ok: tests/cases/signoff_summary_open not signed off, tests/cases/signoff_summary_pass signed off"

signoff:
	@rm -rf $(SIGNOFF_LOGS)
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -k -j $(SIGNOFF_PARALLEL) signoff-graph; \
	status=0; $(MAKE) --no-print-directory $(HANDOFF_PARTS) > $(SIGNOFF_LOGS)/handoff.log 2>&1 || status=$$?; \
	echo $$status > $(SIGNOFF_LOGS)/handoff.status; \
	echo "make signoff: $$(( ($$(date +%s) - start) / 60 )) minutes"; \
	$(MAKE) --no-print-directory signoff-verdicts

# RELEASE
# make signoff with the release bars on each of the four runs, where an open item fails.
release:
	@$(MAKE) --no-print-directory signoff SIGNOFF_FLAGS=--release

include scripts/handoff_sdc.mk
include scripts/handoff.mk
