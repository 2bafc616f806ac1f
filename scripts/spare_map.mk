# SPARE-CELL MAPS
# One map a revision and level, made from the routed DEF into the hand-off folder. B0's slice map
# takes the ECO's log for the change that used each spare. The top's map lists its own spares and
# reads the slice's map of its revision for the reach over the whole die. B0's top is A0's layout
# with B0's slices in it. Nothing here rebuilds a layout: a missing DEF, log or slice abstract
# stops the map.
SPARE_MAP_OUT     := build/handoff
SPARE_MAP_WORK    := build/checks/spare_map
SPARE_LIBRARY     := flow/lib/spares.tcl
SPARE_MAP_LEFS     = $(KIT_LEFS) $(mcr_slice_DIR)/views/mcr_slice.lef
SPARE_MAP_DEPS    := scripts/spare_map.py scripts/def_reader.py $(SPARE_LIBRARY)

# The maps run on one thread, so numpy's thread pool is kept to one as well.
SPARE_MAP          = OPENBLAS_NUM_THREADS=1 OMP_NUM_THREADS=1 python3 scripts/spare_map.py

SPARE_MAP_A0_SLICE := $(SPARE_MAP_OUT)/A0/mcr_slice/spares.csv
SPARE_MAP_A0_TOP   := $(SPARE_MAP_OUT)/A0/mcr_top/spares.csv
SPARE_MAP_B0_SLICE := $(SPARE_MAP_OUT)/B0/mcr_slice/spares.csv
SPARE_MAP_B0_TOP   := $(SPARE_MAP_OUT)/B0/mcr_top/spares.csv

# $(1): revision, $(2): level, $(3): settings
define spare_map_run
	@mkdir -p $(SPARE_MAP_WORK) $(@D)
	@$(SPARE_MAP) map --revision $(1) --lef $(SPARE_MAP_LEFS) --spare-library $(SPARE_LIBRARY) --out $(@D) $(3) \
	    > $(SPARE_MAP_WORK)/$(1)_$(2).log 2>&1 || { cat $(SPARE_MAP_WORK)/$(1)_$(2).log; exit 1; }
	@echo "spare map of $(2), $(1):"
	@grep -E '^(total|Spare area|Free spare area|change [12]|  (flop|gate),)' $(@D)/spares.txt
endef

$(SPARE_MAP_A0_SLICE) $(SPARE_MAP_A0_SLICE:.csv=.txt) &: $(mcr_slice_DIR)/final.def $(SPARE_MAP_DEPS)
	$(call spare_map_run,A0,mcr_slice,--def $(mcr_slice_DIR)/final.def)

$(SPARE_MAP_A0_TOP) $(SPARE_MAP_A0_TOP:.csv=.txt) &: $(mcr_top_DIR)/final.def $(SPARE_MAP_A0_SLICE) $(SPARE_MAP_DEPS)
	$(call spare_map_run,A0,mcr_top,--def $(mcr_top_DIR)/final.def --slice-map $(SPARE_MAP_A0_SLICE))

$(SPARE_MAP_B0_SLICE) $(SPARE_MAP_B0_SLICE:.csv=.txt) &: $(B0_LAYOUT_DIR)/final.def $(B0_LAYOUT_DIR)/eco.log $(SPARE_MAP_DEPS)
	$(call spare_map_run,B0,mcr_slice,--def $(B0_LAYOUT_DIR)/final.def --eco-log $(B0_LAYOUT_DIR)/eco.log)

$(SPARE_MAP_B0_TOP) $(SPARE_MAP_B0_TOP:.csv=.txt) &: $(B0_TOP_DIR)/final.def $(SPARE_MAP_B0_SLICE) $(SPARE_MAP_DEPS)
	$(call spare_map_run,B0,mcr_top,--def $(B0_TOP_DIR)/final.def --slice-map $(SPARE_MAP_B0_SLICE))

# PICTURES
# The slice is drawn as B0, with its used spares ringed. The top's spares are the same in both
# revisions, and a second panel shows the west end of the band at a larger scale. The pictures
# carry no date, so that drawing them again leaves the committed files as they are.
SPARE_PICTURE_WIDTH := 800
SPARE_TOP_DETAIL    := 0 158 200 198.18

$(SPARE_MAP_WORK)/pictures/spares_mcr_slice.png: $(SPARE_MAP_B0_SLICE) $(B0_LAYOUT_DIR)/final.def
	@mkdir -p $(SPARE_MAP_WORK)
	@$(SPARE_MAP) picture --def $(B0_LAYOUT_DIR)/final.def --lef $(SPARE_MAP_LEFS) --map $(SPARE_MAP_B0_SLICE) \
	    --width $(SPARE_PICTURE_WIDTH) --title "mcr_slice, revision B0" --out $(SPARE_MAP_WORK)/spares_mcr_slice.png
	@mkdir -p $(@D)
	convert $(SPARE_MAP_WORK)/spares_mcr_slice.png -colors 32 -define png:exclude-chunks=date,time PNG8:$@

$(SPARE_MAP_WORK)/pictures/spares_mcr_top.png: $(SPARE_MAP_A0_TOP) $(mcr_top_DIR)/final.def
	@mkdir -p $(SPARE_MAP_WORK)
	@$(SPARE_MAP) picture --def $(mcr_top_DIR)/final.def --lef $(SPARE_MAP_LEFS) --map $(SPARE_MAP_A0_TOP) \
	    --width $(SPARE_PICTURE_WIDTH) --detail $(SPARE_TOP_DETAIL) --title "mcr_top, revisions A0 and B0" \
	    --out $(SPARE_MAP_WORK)/spares_mcr_top.png
	@mkdir -p $(@D)
	convert $(SPARE_MAP_WORK)/spares_mcr_top.png -colors 32 -define png:exclude-chunks=date,time PNG8:$@

.PHONY: spare-maps test-spare-map

spare-maps: $(SPARE_MAP_A0_SLICE) $(SPARE_MAP_A0_TOP) $(SPARE_MAP_B0_SLICE) $(SPARE_MAP_B0_TOP) $(SPARE_MAP_WORK)/pictures/spares_mcr_slice.png $(SPARE_MAP_WORK)/pictures/spares_mcr_top.png

# BAD CASES
# The map must refuse each kept case with the findings that its .expect file lists, and write no
# map. A refusal because the map could not run (exit 2) does not count.
# $(1): case, $(2): settings
define spare_map_refuses
	@rm -rf $(SPARE_MAP_WORK)/tests/$(1)
	@mkdir -p $(SPARE_MAP_WORK)/tests
	@status=0; $(SPARE_MAP) map --def tests/cases/$(1).def --lef $(KIT_LEFS) --spare-library $(SPARE_LIBRARY) \
	    --out $(SPARE_MAP_WORK)/tests/$(1) $(2) > $(SPARE_MAP_WORK)/tests/$(1).log 2>&1 || status=$$?; \
	if [ $$status -ne 1 ]; then \
	    cat $(SPARE_MAP_WORK)/tests/$(1).log; echo "FAIL: tests/cases/$(1) gave exit status $$status, not a refusal"; exit 1; \
	fi
	@while read -r expected; do \
	    grep -q -F -- "$$expected" $(SPARE_MAP_WORK)/tests/$(1).log \
	        || { cat $(SPARE_MAP_WORK)/tests/$(1).log; echo "FAIL: tests/cases/$(1) lacks the finding '$$expected'"; exit 1; }; \
	done < tests/cases/$(1).expect
	@if [ -e $(SPARE_MAP_WORK)/tests/$(1)/spares.csv ]; then echo "FAIL: tests/cases/$(1) left a map"; exit 1; fi
	@grep -v '^spare map: FAIL' $(SPARE_MAP_WORK)/tests/$(1).log
	@echo "ok: tests/cases/$(1) refused"
endef

test-spare-map: $(SPARE_MAP_DEPS)
	$(call spare_map_refuses,spare_map_bad_master,--revision A0)
	$(call spare_map_refuses,spare_map_unconnected_used,--revision B0 --eco-log tests/cases/spare_map_unconnected_used.log)
