# HAND-OFF
# One folder a revision and level: GDS, abstract LEF, timing views at SS, TT and FF, the routed
# netlist, sign-off's SPEF of each corner, the stand-alone SDC of each mode and corner and the spare-cell map,
# with a manifest. The SPEF and the manifest come from the level's whole sign-off run, so make
# signoff comes first.
HANDOFF := build/handoff

.PHONY: handoff

# $(1): revision, $(2): level, $(3): layout folder, $(4): views folder, $(5): sign-off output
define handoff_level
.PHONY: handoff-$(1)-$(2)
handoff-$(1)-$(2): handoff-sdc spare-maps
	@test -f $(5)/report.json || { echo "handoff: no sign-off run of $(1) $(2) in $(5): run make signoff first"; exit 1; }
	@mkdir -p $(HANDOFF)/$(1)/$(2)
	@set -e; copy() { cmp -s $$$$1 $$$$2 2>/dev/null || cp $$$$1 $$$$2; }; \
	copy $(3)/final.gds $(HANDOFF)/$(1)/$(2)/$(2).gds; \
	copy $(3)/final.v $(HANDOFF)/$(1)/$(2)/$(2).v; \
	copy $(4)/$(2).lef $(HANDOFF)/$(1)/$(2)/$(2).lef; \
	for corner in ss tt ff; do copy $(4)/$(2)_$$$$corner.lib $(HANDOFF)/$(1)/$(2)/$(2)_$$$$corner.lib; done; \
	for corner in SS TT FF; do copy $(5)/parasitics/$$$$corner.spef $(HANDOFF)/$(1)/$(2)/$(2)_$$$$corner.spef; done
	@for mode in func shift; do for corner in SS TT FF; do \
	    test -f $(HANDOFF)/$(1)/$(2)/$(2)_$$$${mode}_$$$$corner.sdc || { echo "handoff: no $(2)_$$$${mode}_$$$$corner.sdc"; exit 1; }; \
	done; done
	@python3 scripts/handoff_manifest.py $(HANDOFF)/$(1)/$(2) --revision $(1) --level $(2) --report $(5)/report.json \
	    --source $(2).gds $(3)/final.gds --source $(2).v $(3)/final.v --source $(2).lef $(4)/$(2).lef \
	    $(foreach corner,ss tt ff,--source $(2)_$(corner).lib $(4)/$(2)_$(corner).lib) \
	    $(foreach corner,SS TT FF,--source $(2)_$(corner).spef $(5)/parasitics/$(corner).spef)

handoff: handoff-$(1)-$(2)
endef

$(eval $(call handoff_level,A0,mcr_slice,$(mcr_slice_DIR),$(mcr_slice_DIR)/views,$(SIGNOFF_OUT)/mcr_slice))
$(eval $(call handoff_level,A0,mcr_top,$(mcr_top_DIR),$(mcr_top_DIR)/views,$(SIGNOFF_OUT)/mcr_top))
$(eval $(call handoff_level,B0,mcr_slice,$(B0_LAYOUT_DIR),$(B0_LAYOUT_DIR)/views,$(B0_OUT)/mcr_slice))
$(eval $(call handoff_level,B0,mcr_top,$(B0_TOP_DIR),$(B0_TOP_DIR)/views,$(B0_OUT)/mcr_top))
