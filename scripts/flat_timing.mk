# FLAT TIMING
# The top and its eight slices in one netlist, each level with its own extracted parasitics, in
# four sessions (SS and FF, func and shift), two at a time. The check also measures the clock
# arrival at the registers on both sides of every slice pin.
FLAT_SLICE_OUT ?= build/signoff/mcr_slice
FLAT_TOP_OUT   ?= build/signoff/mcr_top
FLAT_WORK      ?= build/checks/flat
FLAT_CSV       ?= $(FLAT_WORK)/flat_timing.csv
FLAT_TARGET    ?= flat-timing
flat_timing     = FLAT_TIMER='$(TIMER)' python3 scripts/flat_timing.py --slice-out $(FLAT_SLICE_OUT) --top-out $(FLAT_TOP_OUT)

.PHONY: flat-timing test-flat-timing test-flat-timing-annotation

flat-timing:
	@$(flat_timing) --work $(FLAT_WORK)/run --csv $(FLAT_CSV) --target $(FLAT_TARGET)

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

# The same data with the slice's first 500 nets (its port nets, which cross into the top) taken out of
# its parasitics must fail: those nets then have only the top's part of their wires, which the
# session refuses rather than timing them without.
FLAT_CUT_SLICE := $(FLAT_WORK)/test_annotation/mcr_slice

test-flat-timing-annotation:
	@mkdir -p $(FLAT_CUT_SLICE)/layout $(FLAT_CUT_SLICE)/parasitics
	@ln -sf $(abspath $(FLAT_SLICE_OUT)/layout/final.v) $(FLAT_CUT_SLICE)/layout/final.v
	@awk '/^\*D_NET/ { nets++; skip = nets <= 500 } !skip { print } /^\*END/ { skip = 0 }' \
	    $(FLAT_SLICE_OUT)/parasitics/SS.spef > $(FLAT_CUT_SLICE)/parasitics/SS.spef
	@if FLAT_TIMER='$(TIMER)' python3 scripts/flat_timing.py --slice-out $(FLAT_CUT_SLICE) --top-out $(FLAT_TOP_OUT) \
	    --work $(FLAT_WORK)/test_annotation/run --modes func --corners SS > $(FLAT_WORK)/test_annotation/check.log 2>&1; then \
	    echo "FAIL: the slice's parasitics without its port nets passed flat timing"; exit 1; \
	fi
	@grep -q 'drivers without their wires' $(FLAT_WORK)/test_annotation/run/func_SS/session.log \
	    || { cat $(FLAT_WORK)/test_annotation/check.log; echo "FAIL: the run failed without naming the unannotated drivers"; exit 1; }
	@grep -o 'drivers without their wires: [^(]*' $(FLAT_WORK)/test_annotation/run/func_SS/session.log | head -1
	@echo "ok: the slice's parasitics without its port nets refused"
