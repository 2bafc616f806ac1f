# FLAT TIMING
# The top and its eight slices in one netlist, each level with its own extracted parasitics, in
# four sessions (SS and FF, func and shift), two at a time. The check also measures the clock
# arrival at the registers on both sides of every slice pin.
FLAT_SLICE_OUT ?= build/signoff/mcr_slice
FLAT_TOP_OUT   ?= build/signoff/mcr_top
FLAT_WORK      ?= build/checks/flat
flat_timing     = FLAT_VIEW='$(VIEW)' python3 scripts/flat_timing.py --slice-out $(FLAT_SLICE_OUT) --top-out $(FLAT_TOP_OUT)

.PHONY: flat-timing test-flat-timing

flat-timing:
	@$(flat_timing) --work $(FLAT_WORK)/run --csv runs/flat_timing.csv

# The same data with slice 3 clocked late must fail, with the findings of the .expect file.
test-flat-timing:
	@mkdir -p $(FLAT_WORK)/test
	@if $(flat_timing) --work $(FLAT_WORK)/test --sdc tests/cases/flat_timing_late_slice.sdc \
	    --modes func --corners SS > $(FLAT_WORK)/test/check.log 2>&1; then \
	    echo "FAIL: tests/cases/flat_timing_late_slice.sdc passed flat timing"; exit 1; \
	fi
	@while read -r expected; do \
	    grep -q -F -- "$$expected" $(FLAT_WORK)/test/check.log \
	        || { echo "FAIL: tests/cases/flat_timing_late_slice.sdc lacks the finding '$$expected'"; exit 1; }; \
	done < tests/cases/flat_timing_late_slice.expect
	@echo "ok: tests/cases/flat_timing_late_slice.sdc refused"
