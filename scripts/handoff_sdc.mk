# HAND-OFF SDC
# The committed SDC of each level and mode sources sign-off's SDC procedures to find its reference
# registers, so it cannot go to integration as it stands. Each is read once a corner, with the tree
# built, on the layout and extraction that the level's sign-off run wrote (its database and the SPEF
# of that corner, which the hand-off folder carries), and written again as plain SDC with the
# reference registers and every object resolved and the committed file's comments kept. The
# reference register is the one nearest the mean clock arrival, a choice that a few tenths of a
# picosecond of extraction can move, so the SDC is derived from sign-off's extraction, not the
# flow's, and there is one file a mode and corner, as sign-off's session of each corner takes its
# own register.
HANDOFF_OUT        := build/handoff
HANDOFF_WORK       := build/checks/handoff_sdc
HANDOFF_CORNERS    := SS TT FF
HANDOFF_MODES      := func shift
HANDOFF_LEVELS     := mcr_slice mcr_top
HANDOFF_SIGNOFF    ?= build/signoff
HANDOFF_SIGNOFF_B0 ?= build/signoff-b0

# Sign-off run of each revision and level, and the slice views that the top is timed through
handoff_run_A0_mcr_slice = $(HANDOFF_SIGNOFF)/mcr_slice
handoff_run_A0_mcr_top   = $(HANDOFF_SIGNOFF)/mcr_top
handoff_views_A0_mcr_top = $(mcr_slice_DIR)/views
handoff_run_B0_mcr_slice = $(HANDOFF_SIGNOFF_B0)/mcr_slice
handoff_run_B0_mcr_top   = $(HANDOFF_SIGNOFF_B0)/mcr_top
handoff_views_B0_mcr_top = build/eco/b0/mcr_slice/views

# Each mode's files are written again when the content of the run's layout or extraction, the slice
# views, the committed SDC or the scripts changes (the key), not when their dates do.
HANDOFF_SDC_SCRIPTS := flow/lib/handoff_sdc.tcl flow/lib/constraints.tcl scripts/handoff_sdc.py

# $(1): revision, $(2): level, $(3): mode
define handoff_sdc_rules
.PHONY: handoff-sdc-$(1)-$(2)-$(3)
handoff-sdc-$(1)-$(2)-$(3): $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_OUT)/$(1)/$(2)/$(2)_$(3)_$(corner).sdc)

$(HANDOFF_WORK)/$(1)/$(2)/$(3).key: FORCE
	@for file in layout/final.odb $(foreach corner,$(HANDOFF_CORNERS),parasitics/$(corner).spef); do \
	    test -f $$(handoff_run_$(1)_$(2))/$$$$file || { echo "FAIL: no $$$$file of a sign-off run of $(1) $(2) in $$(handoff_run_$(1)_$(2))"; exit 1; }; \
	done
	$$(call update_key,$$(handoff_run_$(1)_$(2))/layout/final.odb $(foreach corner,$(HANDOFF_CORNERS),$$(handoff_run_$(1)_$(2))/parasitics/$(corner).spef) \
	    constraints/$(2)_$(3).sdc $(HANDOFF_SDC_SCRIPTS) $$(wildcard $$(handoff_views_$(1)_$(2))/mcr_slice_*.lib) \
	    $$(shell find $$(handoff_run_$(1)_$(2))/liberty -type f 2>/dev/null | sort),$(HANDOFF_CORNERS))

$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_OUT)/$(1)/$(2)/$(2)_$(3)_$(corner).sdc) &: $(HANDOFF_WORK)/$(1)/$(2)/$(3).key
	@mkdir -p $(HANDOFF_WORK)/$(1)/$(2)
	@for corner in $(HANDOFF_CORNERS); do \
	    record=$(HANDOFF_WORK)/$(1)/$(2)/$(3)_$$$$corner.tsv; \
	    rm -f $$$$record; \
	    HANDOFF_CORNER=$$$$corner HANDOFF_SDC=constraints/$(2)_$(3).sdc HANDOFF_RECORD=$$$$record \
	    HANDOFF_DB=$$(handoff_run_$(1)_$(2))/layout/final.odb HANDOFF_LIB_COPIES=$$(handoff_run_$(1)_$(2))/liberty \
	    HANDOFF_SPEF=$$(handoff_run_$(1)_$(2))/parasitics/$$$$corner.spef \
	    $$(if $$(handoff_views_$(1)_$(2)),FLOW_BLOCK_LIBS_SS=$$(handoff_views_$(1)_$(2))/mcr_slice_ss.lib \
	        FLOW_BLOCK_LIBS_TT=$$(handoff_views_$(1)_$(2))/mcr_slice_tt.lib FLOW_BLOCK_LIBS_FF=$$(handoff_views_$(1)_$(2))/mcr_slice_ff.lib) \
	    $$(VIEW) -log $(HANDOFF_WORK)/$(1)/$(2)/$(3)_$$$$corner.log flow/lib/handoff_sdc.tcl > /dev/null \
	        || { tail -20 $(HANDOFF_WORK)/$(1)/$(2)/$(3)_$$$$corner.log; exit 1; }; \
	done
	@for corner in $(HANDOFF_CORNERS); do \
	    python3 scripts/handoff_sdc.py write --sdc constraints/$(2)_$(3).sdc --corner $$$$corner \
	        $(foreach corner,$(HANDOFF_CORNERS),--record $(corner)=$(HANDOFF_WORK)/$(1)/$(2)/$(3)_$(corner).tsv) \
	        --layout $$(handoff_run_$(1)_$(2))/layout/final.odb --parasitics $$(handoff_run_$(1)_$(2))/parasitics/$$$$corner.spef \
	        --out $(HANDOFF_OUT)/$(1)/$(2)/$(2)_$(3)_$$$$corner.sdc || exit 1; \
	done
endef

$(foreach revision,A0 B0,$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),\
    $(eval $(call handoff_sdc_rules,$(revision),$(level),$(mode))))))

.PHONY: handoff-sdc handoff-sdc-A0 handoff-sdc-B0 check-handoff-sdc check-handoff-sdc-B0 test-handoff-sdc

handoff-sdc-A0: $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),handoff-sdc-A0-$(level)-$(mode)))
handoff-sdc-B0: $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),handoff-sdc-B0-$(level)-$(mode)))
handoff-sdc: handoff-sdc-A0 handoff-sdc-B0

# TIMING AGAINST SIGN-OFF
# Each level in the static timer on sign-off's own netlist and extraction of the same layout, at SS
# and FF in both modes, once with the hand-off SDC and once with the committed SDC. Every endpoint's
# slack, the worst slacks and the output ports' slacks must come within 0.5 ps of sign-off's.
handoff_compare     = HANDOFF_TIMER='$(VIEW)' python3 scripts/handoff_sdc.py compare

# $(1): revision, $(2): sign-off output folder, $(3): slice views folder
define handoff_check
	@mkdir -p $(HANDOFF_WORK)/$(1)
	@$(handoff_compare) --level mcr_slice --handoff '$(HANDOFF_OUT)/$(1)/mcr_slice/mcr_slice_{mode}_{corner}.sdc' \
	    --committed 'constraints/mcr_slice_{mode}.sdc' --signoff-out $(2)/mcr_slice \
	    --work $(HANDOFF_WORK)/$(1)/mcr_slice/timing --csv $(HANDOFF_WORK)/$(1)/mcr_slice.csv
	@$(handoff_compare) --level mcr_top --handoff '$(HANDOFF_OUT)/$(1)/mcr_top/mcr_top_{mode}_{corner}.sdc' \
	    --committed 'constraints/mcr_top_{mode}.sdc' --signoff-out $(2)/mcr_top --block-lib '$(3)/mcr_slice_{corner}.lib' \
	    --work $(HANDOFF_WORK)/$(1)/mcr_top/timing --csv $(HANDOFF_WORK)/$(1)/mcr_top.csv
endef

check-handoff-sdc: handoff-sdc-A0
	$(call handoff_check,A0,$(HANDOFF_SIGNOFF),$(handoff_views_A0_mcr_top))

check-handoff-sdc-B0: handoff-sdc-B0
	$(call handoff_check,B0,$(HANDOFF_SIGNOFF_B0),$(handoff_views_B0_mcr_top))

# KEPT BAD CASES
# A copy of the slice's functional hand-off SDC without the line that the .drop file names (the
# shared buffer's setup input delay) must fail the timing comparison, and an SDC that still sources
# sign-off's procedures must be refused before it is timed, each with its .expect findings.
HANDOFF_TEST := $(HANDOFF_WORK)/test

# $(1): case name, $(2): SDC to check
define handoff_refuse
	@if $(handoff_compare) --level mcr_slice --handoff $(2) --signoff-out $(HANDOFF_SIGNOFF)/mcr_slice \
	    --work $(HANDOFF_TEST)/$(1) --modes func --corners SS > $(HANDOFF_TEST)/$(1).log 2>&1; then \
	    echo "FAIL: tests/cases/$(1) passed the hand-off SDC check"; exit 1; \
	fi
	@while read -r expected; do \
	    grep -q -F -- "$$expected" $(HANDOFF_TEST)/$(1).log \
	        || { cat $(HANDOFF_TEST)/$(1).log; echo "FAIL: tests/cases/$(1) lacks the finding '$$expected'"; exit 1; }; \
	done < tests/cases/$(1).expect
	@echo "ok: tests/cases/$(1) refused"
endef

test-handoff-sdc: handoff-sdc-A0-mcr_slice-func
	@mkdir -p $(HANDOFF_TEST)
	@grep -v -F -f tests/cases/handoff_sdc_lost_delay.drop $(HANDOFF_OUT)/A0/mcr_slice/mcr_slice_func_SS.sdc \
	    > $(HANDOFF_TEST)/handoff_sdc_lost_delay.sdc
	@dropped=$$(( $$(wc -l < $(HANDOFF_OUT)/A0/mcr_slice/mcr_slice_func_SS.sdc) - $$(wc -l < $(HANDOFF_TEST)/handoff_sdc_lost_delay.sdc) )); \
	    test $$dropped -eq 1 || { echo "FAIL: tests/cases/handoff_sdc_lost_delay.drop takes $$dropped lines, not one"; exit 1; }
	$(call handoff_refuse,handoff_sdc_lost_delay,$(HANDOFF_TEST)/handoff_sdc_lost_delay.sdc)
	$(call handoff_refuse,handoff_sdc_sources_helper,tests/cases/handoff_sdc_sources_helper.sdc)
