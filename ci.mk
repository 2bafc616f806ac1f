# CONTINUOUS INTEGRATION
# Every landing runs the sign-off command's function checks at the top, the slice through global
# placement with its floorplan and equivalence checks, the early sign-off run of each level, and
# the checks of the IR split and of the bump feed points against the top's floorplan.
# The function checks and the flow run side by side. The top's synthesis is timed through the
# routed slice's views, so its early run takes the slice's back end first (a few minutes).
SIGNOFF_CI := build/signoff-ci

.PHONY: ci ci-function ci-layout ci-early

ci:
	$(MAKE) -j2 ci-function ci-layout
	$(MAKE) ci-early

ci-function:
	signoff run signoff/mcr_top.toml --only lock,design,bench,coverage,mutants -j 6 --out $(SIGNOFF_CI)/mcr_top
	signoff run signoff/mcr_slice.toml --only lock,design --out $(SIGNOFF_CI)/mcr_slice

ci-layout:
	$(MAKE) ci-flow
	$(MAKE) equiv-slice test-equiv-slice

ci-early:
	signoff run signoff/mcr_slice.toml --early $(mcr_slice_DIR)/2_place.def --out $(SIGNOFF_CI)/mcr_slice-early
	$(MAKE) synth-top
	signoff run signoff/mcr_top.toml --early $(mcr_top_NETLIST) --out $(SIGNOFF_CI)/mcr_top-early
	$(MAKE) test-check-ir-split check-bump-sources test-check-bump-sources
