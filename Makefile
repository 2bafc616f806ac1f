include tools/tools.mk

THREADS ?= 8
BUILD   := build/flow
export THREADS

.PHONY: all FORCE

all: place-slice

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

# Library files that each stage sources; pictures and views have rules of their own.
FLOORPLAN_LIB := $(addprefix flow/lib/,stage.tcl kit.tcl constraints.tcl macros.tcl pins.tcl)
PLACE_LIB     := $(addprefix flow/lib/,checks.tcl figures.tcl)
SCAN_LIB      := flow/lib/scan.tcl

include flow/mcr_slice/config.mk
include flow/mcr_top/config.mk

# STAGE KEYS
# A key holds the hash of everything that a stage reads. The key file is rewritten only when that
# hash changes, so a stage is redone when the content of its inputs changes, whatever their dates.
# $(1): files, $(2): settings
define update_key
	@mkdir -p $(dir $@)
	@{ echo '$(TOOL_VERSIONS)'; echo '$(2)'; sha256sum $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "changed: $@"; fi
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

# PICTURES FOR THE DOCUMENTS
.PHONY: pictures
pictures: $(mcr_slice_DIR)/2_place.odb $(mcr_top_DIR)/2_place.odb
	FLOW_DEF=$(mcr_slice_DIR)/2_place.def FLOW_BLOCK_LEFS= FLOW_IMAGES=runs FLOW_IMAGE_NAME=mcr_slice_place \
	FLOW_IMAGE_WIDTH=800 $(VIEW) flow/lib/image.tcl > $(BUILD)/pictures.log 2>&1
	FLOW_DEF=$(mcr_top_DIR)/2_place.def FLOW_BLOCK_LEFS="$(mcr_top_BLOCK_LEFS)" FLOW_IMAGES=runs \
	FLOW_IMAGE_NAME=mcr_top_place FLOW_IMAGE_WIDTH=1600 FLOW_IMAGE_AREA="388 120 568 191.16" \
	$(VIEW) flow/lib/image.tcl >> $(BUILD)/pictures.log 2>&1
	for picture in runs/mcr_slice_place*.png runs/mcr_top_place*.png; do convert $$picture -colors 32 PNG8:$$picture; done

# TARGETS
.PHONY: synth-slice floorplan-slice place-slice abstract-slice images-slice
.PHONY: synth-top floorplan-top place-top images-top
.PHONY: check-floorplan-mcr_slice check-floorplan-mcr_top check-floorplan test-check-floorplan ci-flow clean-flow

synth-slice:     $(mcr_slice_NETLIST)
floorplan-slice: $(mcr_slice_DIR)/1_floorplan.odb
place-slice:     $(mcr_slice_DIR)/2_place.odb
abstract-slice:  $(mcr_slice_DIR)/mcr_slice.lef
images-slice:    $(mcr_slice_DIR)/images/2_place.png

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
