# CONTINUOUS INTEGRATION
# Every landing runs the sign-off command's function checks at the top, the slice through global
# placement with its floorplan and equivalence checks, the early sign-off run of each level, and
# the checks of the IR split, of the bump feed points and of the spare-cell map. The function
# checks run beside the layout chain, which takes the slice through placement, its early run, the
# slice's back end (the top's synthesis is timed through the routed slice's views) and the top's
# early run, in that order. Each part prints its time.
SIGNOFF_CI := build/signoff-ci
comma      := ,
ci_timed    = start=$$(date +%s); $(1); status=$$?; echo "ci: $(2) took $$(( $$(date +%s) - start )) s"; exit $$status

.PHONY: ci ci-function ci-layout ci-early

ci:
	@$(call ci_timed,$(MAKE) -j2 ci-function ci-layout,all of CI)

ci-function:
	@$(call ci_timed,signoff run signoff/mcr_top.toml --only lock$(comma)design$(comma)bench$(comma)coverage$(comma)mutants -j 6 --out $(SIGNOFF_CI)/mcr_top,the top's function checks)
	@$(call ci_timed,signoff run signoff/mcr_slice.toml --only lock$(comma)design --out $(SIGNOFF_CI)/mcr_slice,the slice's design check)

ci-layout:
	@$(call ci_timed,$(MAKE) ci-flow,the slice through placement)
	@$(call ci_timed,$(MAKE) equiv-slice test-equiv-slice,the placed slice's equivalence)
	@$(call ci_timed,$(MAKE) ci-early,the early runs)

ci-early:
	signoff run signoff/mcr_slice.toml --early $(mcr_slice_DIR)/2_place.def --out $(SIGNOFF_CI)/mcr_slice-early
	@$(call ci_timed,$(MAKE) synth-top,the slice's back end and the top's synthesis)
	signoff run signoff/mcr_top.toml --early $(mcr_top_NETLIST) --out $(SIGNOFF_CI)/mcr_top-early
	$(MAKE) test-check-ir-split check-bump-sources test-check-bump-sources test-spare-map test-signoff-summary
