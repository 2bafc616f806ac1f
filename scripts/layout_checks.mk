# SPARE CELLS AND TARGETS
# Both checks read each level's DEF, placed or routed. Each must refuse its kept bad case in
# tests/cases/, with the findings that its .expect file lists.
SPARES_SLICE_DEF ?= $(mcr_slice_DIR)/2_place.def
SPARES_TOP_DEF   ?= $(mcr_top_DIR)/2_place.def
TARGETS_REPORT   ?= place_figures.txt

.PHONY: check-spares test-check-spares check-targets test-check-targets

check-spares:
	python3 scripts/check_spares.py --slice-def $(SPARES_SLICE_DEF) --top-def $(SPARES_TOP_DEF) --lef $(KIT_LEFS)

check-targets:
	python3 scripts/check_targets.py --slice-def $(SPARES_SLICE_DEF) --top-def $(SPARES_TOP_DEF) --lef $(KIT_LEFS) \
	    --slice-report $(mcr_slice_DIR)/reports/$(TARGETS_REPORT) --top-report $(mcr_top_DIR)/reports/$(TARGETS_REPORT)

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
