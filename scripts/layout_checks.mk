# SPARE CELLS AND TARGETS
# Both checks read each level's DEF, placed or routed. Each must refuse its kept bad case in
# tests/cases/, with the findings that its .expect file lists.
SPARES_SLICE_DEF ?= $(mcr_slice_DIR)/2_place.def
SPARES_TOP_DEF   ?= $(mcr_top_DIR)/2_place.def
TARGETS_REPORT   ?= place_figures.txt
# The plan sizes the slice on placed cells, so its utilization is always read after placement.
UTILIZATION_DEF  ?= $(mcr_slice_DIR)/2_place.def

.PHONY: check-spares test-check-spares check-targets test-check-targets

check-spares:
	python3 scripts/check_spares.py --slice-def $(SPARES_SLICE_DEF) --top-def $(SPARES_TOP_DEF) --lef $(KIT_LEFS)

check-targets:
	python3 scripts/check_targets.py --slice-def $(SPARES_SLICE_DEF) --top-def $(SPARES_TOP_DEF) --lef $(KIT_LEFS) \
	    --utilization-def $(UTILIZATION_DEF) --slice-report $(mcr_slice_DIR)/reports/$(TARGETS_REPORT) --top-report $(mcr_top_DIR)/reports/$(TARGETS_REPORT)

# $(1): check, $(2): case name
define refuse_case
	@mkdir -p $(BUILD)/tests
	@if python3 scripts/$(1).py --slice-def tests/cases/$(2)_slice.def --top-def tests/cases/$(2)_top.def \
	    --lef $(KIT_LEFS) > $(BUILD)/tests/$(2).log 2>&1; then \
	    echo "FAIL: tests/cases/$(2) passed $(1)"; exit 1; \
	fi
	@while read -r expected; do \
	    grep -q -F -- "$$expected" $(BUILD)/tests/$(2).log || { echo "FAIL: tests/cases/$(2) lacks the finding '$$expected'"; exit 1; }; \
	done < tests/cases/$(2).expect
	@echo "ok: tests/cases/$(2) refused"
endef

test-check-spares:
	$(call refuse_case,check_spares,check_spares_grid35)

test-check-targets:
	$(call refuse_case,check_targets,check_targets_bad)

# IR SPLIT
# The drops of the two levels add, so each level's whole sign-off run keeps its share of the
# rail's limit and the sum stays within it.
SIGNOFF_OUT    ?= build/signoff
IR_SLICE_OUT   ?= $(SIGNOFF_OUT)/mcr_slice
IR_TOP_OUT     ?= $(SIGNOFF_OUT)/mcr_top

.PHONY: check-ir-split test-check-ir-split

check-ir-split:
	python3 scripts/check_ir_split.py --slice-out $(IR_SLICE_OUT) --top-out $(IR_TOP_OUT)

test-check-ir-split:
	@mkdir -p $(BUILD)/tests
	@if python3 scripts/check_ir_split.py --slice-out tests/cases/check_ir_split_bad/slice \
	    --top-out tests/cases/check_ir_split_bad/top > $(BUILD)/tests/check_ir_split_bad.log 2>&1; then \
	    echo "FAIL: tests/cases/check_ir_split_bad passed check_ir_split"; exit 1; \
	fi
	@while read -r expected; do \
	    grep -q -F -- "$$expected" $(BUILD)/tests/check_ir_split_bad.log || { echo "FAIL: tests/cases/check_ir_split_bad lacks the finding '$$expected'"; exit 1; }; \
	done < tests/cases/check_ir_split_bad.expect
	@echo "ok: tests/cases/check_ir_split_bad refused"

# BUMP FEED POINTS
# The top's IR analysis is fed at the bumps, whose points on the M9 straps are generated from the
# top's floorplan into a file that the top's sign-off configuration includes. The check redoes it
# and compares, so that a changed floorplan cannot leave the committed points behind.
BUMPS_TOML      := signoff/mcr_top.bumps.toml
BUMPS_COMMITTED ?= $(BUMPS_TOML)

.PHONY: bump-sources check-bump-sources test-check-bump-sources

bump-sources: $(mcr_top_DIR)/1_floorplan.odb
	python3 scripts/bump_sources.py --def $(mcr_top_DIR)/1_floorplan.def --out $(BUMPS_TOML)

check-bump-sources: $(mcr_top_DIR)/1_floorplan.odb
	@mkdir -p $(BUILD)/tests
	@python3 scripts/bump_sources.py --def $(mcr_top_DIR)/1_floorplan.def --out $(BUILD)/tests/bumps.toml
	@cmp -s $(BUILD)/tests/bumps.toml $(BUMPS_COMMITTED) \
	    || { echo "FAIL: $(BUMPS_COMMITTED) differs from the points of the top's floorplan (make bump-sources)"; exit 1; }
	@echo "bump sources: $(BUMPS_COMMITTED) matches the top's floorplan"

test-check-bump-sources:
	@if $(MAKE) --no-print-directory check-bump-sources BUMPS_COMMITTED=tests/cases/mcr_top_bumps_stale.toml \
	    > $(BUILD)/tests/check_bump_sources_stale.log 2>&1; then \
	    echo "FAIL: tests/cases/mcr_top_bumps_stale.toml passed check-bump-sources"; exit 1; \
	fi
	@grep -q "differs from the points" $(BUILD)/tests/check_bump_sources_stale.log \
	    || { echo "FAIL: the stale case failed without the finding"; exit 1; }
	@echo "ok: tests/cases/mcr_top_bumps_stale.toml refused"
