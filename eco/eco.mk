# REVISION B0
# B0's RTL and testbench are A0's with eco/b0.patch applied, in a copy under build/eco/b0. The
# copy's design files name the patched sources, so B0's sign-off configurations read only the copy.
B0_DIR   := build/eco/b0
B0_PATCH ?= eco/b0.patch
B0_OUT   := build/signoff-b0

.PHONY: b0-sources b0-function b0-synth b0-layout b0-views b0-top b0-top-views b0-top-unchanged test-b0-top-unchanged b0-gds-compare test-b0-gds-compare b0-scan-sim b0-xcheck b0-top-gds b0-top-gds-compare b0-top-scan-sim b0-top-xcheck

# The patch is made against the frozen A0 sources, so a hunk that only fits at an offset or with
# fuzz means that those sources have changed, and the copy is refused. Only the copied sources are
# replaced, so that B0's netlist and layout beside them stay.
B0_SOURCES := $(B0_DIR)/sources.stamp

$(B0_SOURCES): $(B0_PATCH) $(shell find rtl tb designs -type f) design.json
	@rm -rf $(B0_DIR)/rtl $(B0_DIR)/tb $(B0_DIR)/designs $(B0_DIR)/design.json $@
	@mkdir -p $(B0_DIR)
	@cp -r rtl tb design.json designs $(B0_DIR)/
	@patch -d $(B0_DIR) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- \
	    -i $(abspath $(B0_PATCH)) > $(B0_DIR)/patch.log 2>&1 || { cat $(B0_DIR)/patch.log; exit 1; }
	@if grep '^Hunk' $(B0_DIR)/patch.log; then echo "$(B0_PATCH) does not apply cleanly"; exit 1; fi
	@sed -i -e 's#"rtl/#"$(B0_DIR)/rtl/#' -e 's#"tb/#"$(B0_DIR)/tb/#' \
	    $(B0_DIR)/design.json $(B0_DIR)/designs/mcr_slice.json
	@touch $@
	@echo "B0 sources in $(B0_DIR)"

b0-sources: $(B0_SOURCES)

b0-function: b0-sources
	signoff run signoff/mcr_top_b0.toml --only design,bench,coverage,mutants -j 6 --out $(B0_OUT)/mcr_top-function

# SYNTHESIS OF THE PATCHED SLICE
# Sign-off's equiv check compares B0's routed netlist with this one, and its rtl check this one with
# the patched RTL; it is never placed. It follows the operator choices of A0's synthesis, whose
# netlist B0's layout keeps.
B0_SLICE_RTL     = $(shell python3 -c "import json; print(' '.join(json.load(open('$(B0_DIR)/designs/mcr_slice.json'))['files']))")
B0_SYNTH_DIR    := $(B0_DIR)/synth
B0_SYNTH_THREADS := 4

B0_SYNTH_LIKE    := $(mcr_slice_DIR)/synth/choices.txt

$(B0_SYNTH_DIR)/mcr_slice.v: $(B0_SOURCES) $(mcr_slice_SDC) tools/synth.tcl $(mcr_slice_NETLIST)
	@mkdir -p $(@D)
	@echo "synthesis of B0's mcr_slice"
	@test -f $(B0_SYNTH_LIKE) || { echo "no operator choices of A0's synthesis in $(B0_SYNTH_LIKE)"; exit 1; }
	@THREADS=$(B0_SYNTH_THREADS) SYNTH_TOP=mcr_slice SYNTH_RTL="$(B0_SLICE_RTL)" SYNTH_SDC=$(mcr_slice_SDC) \
	SYNTH_LIKE=$(B0_SYNTH_LIKE) \
	SYNTH_OUT_DIR=$(@D) SYNTH_LIBS="$(KIT_LIBS_SS)" SYNTH_LEFS="$(KIT_LEFS)" SYNTH_DONT_USE="$(DONT_USE)" \
	SYNTH_BLACKBOXES= $(SYNTHESIZE) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@tail -4 $(@D)/synth.log

b0-synth: $(B0_SYNTH_DIR)/mcr_slice.v

# LAYOUT
# B0's slice is A0's routed database with spare cells joined and the touched nets routed again.
# B0_CHANGES lists the changes the script makes (1: full members only, 2: zero-count flag). A0's
# files are hashed into the key but are no prerequisite, so that nothing here rebuilds A0.
B0_LAYOUT_DIR := $(B0_DIR)/mcr_slice
B0_CHANGES    ?= 1 2
B0_THREADS    := 4
B0_START_DB   := $(mcr_slice_DIR)/final.odb
B0_LAYOUT_LIB := $(addprefix flow/lib/,stage.tcl kit.tcl constraints.tcl corners.tcl)
B0_LAYOUT_ENV  = FLOW_LEVEL=mcr_slice FLOW_BUILD=$(B0_LAYOUT_DIR) FLOW_NETLIST= FLOW_SDC=$(mcr_slice_SDC) \
                 FLOW_BLOCK_LEFS= FLOW_BLOCK_LIBS= ECO_START_DB=$(B0_START_DB) ECO_CHANGES="$(B0_CHANGES)"

$(B0_LAYOUT_DIR)/keys/layout.key: FORCE
	@test -f $(B0_START_DB) || { echo "no A0 database $(B0_START_DB)"; exit 1; }
	$(call update_key,$(B0_START_DB) flow/mcr_slice/eco_b0.tcl flow/mcr_slice/setup.tcl $(B0_LAYOUT_LIB) $(mcr_slice_SDC) $(KIT_LIBS_SS) $(KIT_LIBS_FF),$(B0_CHANGES) $(B0_THREADS))

$(B0_LAYOUT_DIR)/final.odb: $(B0_LAYOUT_DIR)/keys/layout.key
	@echo "B0 layout of mcr_slice (changes $(B0_CHANGES))"
	@rm -f $@
	@$(B0_LAYOUT_ENV) $(PLACE_ROUTE) -threads $(B0_THREADS) -log $(B0_LAYOUT_DIR)/eco.log flow/mcr_slice/eco_b0.tcl > /dev/null \
	    || { rm -f $@; grep '^eco:' $(B0_LAYOUT_DIR)/eco.log; tail -5 $(B0_LAYOUT_DIR)/eco.log; exit 1; }
	@grep -E '^eco:' $(B0_LAYOUT_DIR)/eco.log

# The GDS is streamed as A0's is, by the Makefile's recipe.
$(B0_LAYOUT_DIR)/final.gds: $(B0_LAYOUT_DIR)/final.odb $(KIT_GDS) $(KIT_DIR)/KLayout/asap7.lyt
	@echo "GDS of B0's mcr_slice"
	@sed 's|<lef-files>.*</lef-files>|$(foreach lef,$(KIT_LEFS),<lef-files>$(abspath $(lef))</lef-files>)|' \
	    $(KIT_DIR)/KLayout/asap7.lyt > $(B0_LAYOUT_DIR)/asap7.lyt
	@GDS_ALLOW_EMPTY='$(GDS_EMPTY_CELLS)' $(STREAM) -rd design_name=mcr_slice -rd in_def=$(B0_LAYOUT_DIR)/final.def \
	    -rd in_files="$(KIT_GDS)" -rd seal_file= -rd layer_map= -rd out_file=$@ \
	    -rd tech_file=$(B0_LAYOUT_DIR)/asap7.lyt -r $(FLOW_HOME)/util/def2stream.py > $(B0_LAYOUT_DIR)/gds.log 2>&1 \
	    || { rm -f $@; tail -20 $(B0_LAYOUT_DIR)/gds.log; exit 1; }
	@grep -E "ERROR|WARNING" $(B0_LAYOUT_DIR)/gds.log | sort | uniq -c | head -5

b0-layout: $(B0_LAYOUT_DIR)/final.gds

# VIEWS OF B0'S SLICE
# Written from B0's routed slice by A0's script, each corner in a session of its own.
B0_SLICE_VIEWS := $(B0_LAYOUT_DIR)/views/mcr_slice.lef $(foreach corner,$(VIEW_CORNERS),$(B0_LAYOUT_DIR)/views/mcr_slice_$(corner).lib)

$(B0_SLICE_VIEWS) &: $(B0_LAYOUT_DIR)/final.odb flow/lib/views.tcl flow/lib/clock.tcl
	@mkdir -p $(B0_LAYOUT_DIR)/views
	@for corner in $(VIEW_CORNERS); do \
	    echo "timing view of B0's mcr_slice at $$corner"; \
	    FLOW_VIEW_CORNER=$$corner $(B0_LAYOUT_ENV) $(PLACE_ROUTE) -threads $(STAGE_THREADS) \
	        -log $(B0_LAYOUT_DIR)/views_$$corner.log flow/lib/views.tcl > /dev/null \
	        || { tail -20 $(B0_LAYOUT_DIR)/views_$$corner.log; exit 1; }; \
	done

b0-views: $(B0_SLICE_VIEWS)

# GDS AGAINST A0
# Layer by layer, B0's GDS may differ from A0's only on metal and via layers from M1 up.
B0_PYTHON    := $(or $(PYTHON_EXE),python3)
B0_GDS_CHECK  = $(B0_PYTHON) scripts/compare_gds_layers.py $(mcr_slice_DIR)/final.gds $(1) --tech $(KIT_DIR)/KLayout/asap7.lyt

b0-gds-compare: $(B0_LAYOUT_DIR)/final.gds
	@$(call B0_GDS_CHECK,$(B0_LAYOUT_DIR)/final.gds) > $(B0_DIR)/gds_compare.log 2>&1 \
	    || { cat $(B0_DIR)/gds_compare.log; exit 1; }
	@cat $(B0_DIR)/gds_compare.log

# The comparison must refuse B0's GDS with one more box on the active layer (11/0 in the kit's
# layer properties), which no metal-only change can draw.
B0_BAD_GDS := $(B0_DIR)/bad/final_active_box.gds

test-b0-gds-compare: $(B0_LAYOUT_DIR)/final.gds
	@mkdir -p $(dir $(B0_BAD_GDS))
	@$(B0_PYTHON) -c "import klayout.db as db; layout = db.Layout(); layout.read('$<'); \
	    layout.top_cell().shapes(layout.layer(11, 0)).insert(db.Box(20000, 20000, 20540, 20270)); \
	    layout.write('$(B0_BAD_GDS)')"
	@if $(call B0_GDS_CHECK,$(B0_BAD_GDS)) > $(B0_DIR)/bad/gds_compare.log 2>&1; then \
	    cat $(B0_DIR)/bad/gds_compare.log; echo "FAIL: an extra active shape passed the GDS comparison"; exit 1; \
	fi
	@grep -q 'layer 11/0 .*BELOW METAL' $(B0_DIR)/bad/gds_compare.log \
	    || { cat $(B0_DIR)/bad/gds_compare.log; echo "FAIL: the comparison failed without naming layer 11/0"; exit 1; }
	@grep 'BELOW METAL\|FAIL' $(B0_DIR)/bad/gds_compare.log
	@echo "ok: $(B0_BAD_GDS) refused"

# SCAN AND RESET ON B0'S NETLIST
# The chains are traced again on B0's routed netlist, which holds one more flop than A0's, and
# shifted through it; the reset run shows every control output known, as on A0.
B0_CHECKS := $(B0_DIR)/checks

$(B0_CHECKS)/scan/expect.svh: $(B0_LAYOUT_DIR)/final.odb scripts/scan_chains.py
	@mkdir -p $(@D)
	@python3 scripts/scan_chains.py $(B0_LAYOUT_DIR)/final.v $@ --chains $(mcr_slice_CHAINS) --json $(@D)/chains.json \
	    > $(@D)/chains.log || { cat $(@D)/chains.log; rm -f $@; exit 1; }
	@tail -1 $(@D)/chains.log

b0-scan-sim: $(B0_CHECKS)/scan/expect.svh $(CELL_MODELS)
	@$(call gate_sim,mcr_slice,$(B0_LAYOUT_DIR)/final.v,scan_shift_tb,$(B0_CHECKS)/scan) \
	    || { grep -E 'FAIL|ERROR|error' $(B0_CHECKS)/scan/sim.log | head -20; exit 1; }
	@grep -q 'scan shift: PASS' $(B0_CHECKS)/scan/sim.log || { echo "FAIL: the scan shift of B0 did not finish"; exit 1; }
	@grep '^scan shift' $(B0_CHECKS)/scan/sim.log

b0-xcheck: $(B0_LAYOUT_DIR)/final.odb $(CELL_MODELS)
	@mkdir -p $(B0_CHECKS)/xcheck
	@$(call gate_sim,mcr_slice,$(B0_LAYOUT_DIR)/final.v,xcheck_tb,$(B0_CHECKS)/xcheck) \
	    || { grep -E 'ERROR|error' $(B0_CHECKS)/xcheck/sim.log | head -20; exit 1; }
	@grep 'x check: PASS' $(B0_CHECKS)/xcheck/sim.log || { echo "FAIL: the reset run of B0 did not finish"; exit 1; }

# EQUIVALENCE OF B0
# B0's routed slice against the patched RTL, guided by the stages of B0's own synthesis, whose
# register names the routed netlist keeps. The ECO script gives status bit 5 a spare flop, whose
# name says nothing of the register it holds, so the proof reads a copy of the netlist in which
# that flop takes the name that B0's synthesis gave status[5]. A name carries no function. The
# flop is the one that the ECO's log names.
# The proof's search depends on its thread count, so the count is pinned. On B0's slice made from the
# layout with the release queue it ended EQUIVALENT in about 2 minutes with 4 threads and in about 4
# with 8, and with no answer after 10 minutes with 6.
.PHONY: b0-equiv test-b0-equiv
B0_EQUIV_DIR     := $(B0_CHECKS)/equiv
B0_EQUIV_THREADS := 4

# $(1): netlist, $(2): work folder, $(3): time budget in seconds
b0_equiv_run = EQUIV_TOP=mcr_slice EQUIV_RTL="$(B0_SLICE_RTL)" EQUIV_NETLIST=$(1) EQUIV_DIR=$(2) \
               EQUIV_STAGES=$(B0_SYNTH_DIR)/stages EQUIV_LIBS="$(KIT_LIBS_SS)" EQUIV_CLOCKS="$(mcr_slice_CLOCKS)" \
               EQUIV_CONSTANTS="scan_en=0 scan_mode=0" EQUIV_SCAN_OUTPUTS=scan_out \
               EQUIV_BLACKBOXES="$(mcr_slice_BLACKBOXES)" EQUIV_BUDGET_S=$(3) THREADS=$(B0_EQUIV_THREADS) $(EQUIV)

# $(1): output, $(2): further options of the edit
b0_equiv_netlist = mkdir -p $(B0_EQUIV_DIR); \
    flop=$$(sed -n 's/^eco: status bit 5 flop \([^ ]*\) .*/\1/p' $(B0_LAYOUT_DIR)/eco.log); \
    test -n "$$flop" || { echo "FAIL: $(B0_LAYOUT_DIR)/eco.log names no flop of status bit 5"; exit 1; }; \
    python3 scripts/netlist_edit.py $(B0_LAYOUT_DIR)/final.v $(1) --rename $$flop 'u_slice_regs.status[5]' \
        --names $(B0_SYNTH_DIR)/mcr_slice.v $(2)

b0-equiv: $(B0_LAYOUT_DIR)/final.odb $(B0_SYNTH_DIR)/mcr_slice.v
	@$(call b0_equiv_netlist,$(B0_EQUIV_DIR)/mcr_slice_b0.v)
	@$(call b0_equiv_run,$(B0_EQUIV_DIR)/mcr_slice_b0.v,$(B0_EQUIV_DIR)/proof,$(EQUIV_BUDGET_S))

# Each kept case changes one gate of the ECO, and the proof must not pass it. A difference is
# expected of each; a case that the proof refuses only for want of an answer (exit 2) is printed as
# a miss, since the check then fails on it without showing why. A case names the ECO's gates by
# their role (eco:ROLE), and the spare that took each role is read from the ECO's log.
B0_EQUIV_CASES := mcr_slice_b0_equiv_changed_gate mcr_slice_b0_equiv_changed_flag_gate

test-b0-equiv: $(B0_LAYOUT_DIR)/final.odb $(B0_SYNTH_DIR)/mcr_slice.v
	@mkdir -p $(B0_EQUIV_DIR)
	@sed -n -E 's/^eco: ([a-z_]+) +[A-Za-z0-9_]+ +(spare_[^ ]+) at .*/s|eco:\1 |\2 |/p' $(B0_LAYOUT_DIR)/eco.log \
	    > $(B0_EQUIV_DIR)/roles.sed
	@for name in $(B0_EQUIV_CASES); do \
	    sed -f $(B0_EQUIV_DIR)/roles.sed tests/cases/$$name.edit > $(B0_EQUIV_DIR)/$$name.edit; \
	    if grep -v '^#' $(B0_EQUIV_DIR)/$$name.edit | grep -q 'eco:'; then \
	        echo "FAIL: tests/cases/$$name.edit names a role that the ECO's log does not give"; exit 1; fi; \
	    $(call b0_equiv_netlist,$(B0_EQUIV_DIR)/$$name.v,--case $(B0_EQUIV_DIR)/$$name.edit) || exit 1; \
	    if $(call b0_equiv_run,$(B0_EQUIV_DIR)/$$name.v,$(B0_EQUIV_DIR)/$$name,600); then \
	        echo "FAIL: tests/cases/$$name.edit was proved equal to the patched RTL"; exit 1; \
	    fi; \
	    case "$$(cat $(B0_EQUIV_DIR)/$$name/result 2>/dev/null)" in \
	        1) echo "ok: tests/cases/$$name.edit refused with a difference";; \
	        2) echo "miss: tests/cases/$$name.edit refused without a difference (no answer in 600 s)";; \
	        *) echo "FAIL: tests/cases/$$name.edit: the proof did not run to a verdict"; exit 1;; \
	    esac; \
	done

# THE TOP WITH B0'S SLICE
# B0's slice keeps A0's outline, pins and abstract (sign-off's frozen check), so the top's routed
# database stands. B0's top is a copy of A0's, streamed with B0's slice GDS and timed through B0's
# slice views. Its GDS may differ from A0's top GDS only on metal and via layers from M1 up, inside
# the slice. A copy is replaced only when A0's file has changed.
B0_TOP_DIR   := $(B0_DIR)/mcr_top
B0_TOP_FILES := final.def final.v final.odb final.spef
B0_TOP_STAMP := $(B0_TOP_DIR)/copies.stamp

$(B0_TOP_STAMP): FORCE
	@mkdir -p $(B0_TOP_DIR)
	@for file in $(B0_TOP_FILES); do \
	    test -f $(mcr_top_DIR)/$$file || { echo "no A0 top file $(mcr_top_DIR)/$$file"; exit 1; }; \
	    cmp -s $(mcr_top_DIR)/$$file $(B0_TOP_DIR)/$$file || { cp $(mcr_top_DIR)/$$file $(B0_TOP_DIR)/$$file; echo "copied: $(B0_TOP_DIR)/$$file"; }; \
	done
	@sha256sum $(addprefix $(B0_TOP_DIR)/,$(B0_TOP_FILES)) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

b0-top: $(B0_TOP_STAMP)

$(B0_TOP_DIR)/final.gds: $(B0_TOP_STAMP) $(B0_LAYOUT_DIR)/final.gds $(KIT_GDS) $(KIT_DIR)/KLayout/asap7.lyt
	@echo "GDS of B0's mcr_top"
	@sed 's|<lef-files>.*</lef-files>|$(foreach lef,$(KIT_LEFS) $(B0_LAYOUT_DIR)/views/mcr_slice.lef,<lef-files>$(abspath $(lef))</lef-files>)|' \
	    $(KIT_DIR)/KLayout/asap7.lyt > $(@D)/asap7.lyt
	@GDS_ALLOW_EMPTY='$(GDS_EMPTY_CELLS)' $(STREAM) -rd design_name=mcr_top -rd in_def=$(abspath $(B0_TOP_DIR)/final.def) \
	    -rd in_files="$(KIT_GDS) $(B0_LAYOUT_DIR)/final.gds" -rd seal_file= -rd layer_map= -rd out_file=$@ \
	    -rd tech_file=$(@D)/asap7.lyt -r $(FLOW_HOME)/util/def2stream.py > $(@D)/gds.log 2>&1 \
	    || { rm -f $@; tail -20 $(@D)/gds.log; exit 1; }
	@grep -E "ERROR|WARNING" $(@D)/gds.log | sort | uniq -c | head -5

b0-top-gds: $(B0_TOP_DIR)/final.gds

# The top's views, as A0's, each corner with B0's slice view of the same corner.
B0_TOP_VIEWS := $(B0_TOP_DIR)/views/mcr_top.lef $(foreach corner,$(VIEW_CORNERS),$(B0_TOP_DIR)/views/mcr_top_$(corner).lib)

$(B0_TOP_VIEWS) &: $(B0_TOP_STAMP) $(B0_SLICE_VIEWS) flow/lib/views.tcl flow/lib/clock.tcl
	@mkdir -p $(B0_TOP_DIR)/views
	@for corner in $(VIEW_CORNERS); do \
	    echo "timing view of B0's mcr_top at $$corner"; \
	    FLOW_LEVEL=mcr_top FLOW_BUILD=$(B0_TOP_DIR) FLOW_SDC=$(mcr_top_SDC) FLOW_VIEW_CORNER=$$corner \
	    FLOW_BLOCK_LIBS_SS=$(B0_LAYOUT_DIR)/views/mcr_slice_ss.lib FLOW_BLOCK_LIBS_FF=$(B0_LAYOUT_DIR)/views/mcr_slice_ff.lib \
	    FLOW_BLOCK_LIBS_TT=$(B0_LAYOUT_DIR)/views/mcr_slice_tt.lib \
	    $(PLACE_ROUTE) -threads $(STAGE_THREADS) -log $(B0_TOP_DIR)/views_$$corner.log flow/lib/views.tcl > /dev/null \
	        || { tail -20 $(B0_TOP_DIR)/views_$$corner.log; exit 1; }; \
	done

b0-top-views: $(B0_TOP_VIEWS)

# B0'S TOP UNCHANGED
# The ECO changes no cell, pin or wire of the top; its frozen check is the slice's (B0's slice
# configuration, against A0's routed slice). These checks show what B0's top run read: they judge
# B0's top files as they stand, without copying them again. The DEF and netlist must equal A0's;
# the GDS may differ from A0's top GDS only on metal and via layers inside mcr_slice; and the
# mcr_slice cell in it, with every cell below it, must be the same as B0's slice GDS, which B0's
# slice run signed off.
B0_TOP_CHECK_DIR ?= $(B0_TOP_DIR)
B0_TOP_CHECK_LOG ?= $(B0_DIR)/top_unchanged.log
B0_TOP_GDS_LOG   ?= $(B0_DIR)/top_gds_compare.log
B0_TOP_LAYERS     = $(B0_PYTHON) scripts/compare_gds_layers.py $(1) $(2) --tech $(KIT_DIR)/KLayout/asap7.lyt

b0-top-gds-compare:
	@test -f $(B0_TOP_CHECK_DIR)/final.gds || { echo "FAIL: no $(B0_TOP_CHECK_DIR)/final.gds: build B0's top first"; exit 1; }
	@$(call B0_TOP_LAYERS,$(mcr_top_DIR)/final.gds,$(B0_TOP_CHECK_DIR)/final.gds) --only-in mcr_slice \
	    > $(B0_TOP_GDS_LOG) 2>&1 || { cat $(B0_TOP_GDS_LOG); exit 1; }
	@cat $(B0_TOP_GDS_LOG)

b0-top-unchanged: b0-top-gds-compare
	@for file in final.def final.v final.gds; do \
	    test -f $(B0_TOP_CHECK_DIR)/$$file || { echo "FAIL: no $(B0_TOP_CHECK_DIR)/$$file: build B0's top first"; exit 1; }; \
	done
	@for file in final.def final.v; do \
	    cmp $(mcr_top_DIR)/$$file $(B0_TOP_CHECK_DIR)/$$file || { echo "FAIL: B0's top $$file differs from A0's"; exit 1; }; \
	done
	@$(call B0_TOP_LAYERS,$(B0_LAYOUT_DIR)/final.gds,$(B0_TOP_CHECK_DIR)/final.gds) --same-cell mcr_slice \
	    > $(B0_TOP_CHECK_LOG) 2>&1 || { cat $(B0_TOP_CHECK_LOG); exit 1; }
	@cat $(B0_TOP_CHECK_LOG)
	@echo "b0 top unchanged: DEF and netlist equal to A0's; GDS differs from A0's only inside mcr_slice, whose cells equal B0's slice GDS"

# Bad cases, each of which must be refused:
# - B0's top GDS with one more M7 box in the top cell, outside every slice;
# - B0's top DEF with one component moved by one site;
# - A0's top GDS in place of B0's, which holds A0's slice and not the one B0's slice run signed off.
B0_BAD_TOP := $(B0_DIR)/bad/top
B0_BAD_TOP_GDS := $(B0_DIR)/bad/top_m7_box.gds

test-b0-top-unchanged:
	@test -f $(B0_TOP_DIR)/final.gds || { echo "FAIL: no $(B0_TOP_DIR)/final.gds: build B0's top first"; exit 1; }
	@mkdir -p $(dir $(B0_BAD_TOP_GDS))
	@$(B0_PYTHON) -c "import klayout.db as db; layout = db.Layout(); layout.read('$(B0_TOP_DIR)/final.gds'); \
	    layout.top_cell().shapes(layout.layer(70, 0)).insert(db.Box(1000, 1000, 2000, 1080)); \
	    layout.write('$(B0_BAD_TOP_GDS)')"
	@if $(call B0_TOP_LAYERS,$(mcr_top_DIR)/final.gds,$(B0_BAD_TOP_GDS)) \
	    --only-in mcr_slice > $(B0_DIR)/bad/top_gds_compare.log 2>&1; then \
	    cat $(B0_DIR)/bad/top_gds_compare.log; echo "FAIL: an M7 box in the top cell passed the comparison"; exit 1; \
	fi
	@grep -q 'layer 70/0 (M7) differs OUTSIDE mcr_slice' $(B0_DIR)/bad/top_gds_compare.log \
	    || { cat $(B0_DIR)/bad/top_gds_compare.log; echo "FAIL: the comparison failed without naming M7 outside the slice"; exit 1; }
	@grep 'OUTSIDE' $(B0_DIR)/bad/top_gds_compare.log
	@echo "ok: $(B0_BAD_TOP_GDS) refused"
	@rm -rf $(B0_BAD_TOP) && mkdir -p $(B0_BAD_TOP)/moved $(B0_BAD_TOP)/a0_gds
	@cp $(B0_TOP_DIR)/final.v $(B0_TOP_DIR)/final.gds $(B0_BAD_TOP)/moved/
	@awk 'moved == 0 && /^ *- .* \+ (PLACED|FIXED) \( -?[0-9]+ -?[0-9]+ \)/ { \
	        for (i = 1; i <= NF; i++) if ($$i == "(") { $$(i + 1) += 54; moved = 1; break } } { print }' \
	    $(B0_TOP_DIR)/final.def > $(B0_BAD_TOP)/moved/final.def
	@if $(MAKE) --no-print-directory b0-top-unchanged B0_TOP_CHECK_DIR=$(B0_BAD_TOP)/moved \
	    B0_TOP_CHECK_LOG=$(B0_BAD_TOP)/moved.gds.log B0_TOP_GDS_LOG=$(B0_BAD_TOP)/moved.layers.log > $(B0_BAD_TOP)/moved.log 2>&1; then \
	    cat $(B0_BAD_TOP)/moved.log; echo "FAIL: a moved component in B0's top DEF passed"; exit 1; \
	fi
	@grep -q "FAIL: B0's top final.def differs from A0's" $(B0_BAD_TOP)/moved.log \
	    || { cat $(B0_BAD_TOP)/moved.log; echo "FAIL: the moved component was refused for another reason"; exit 1; }
	@echo "ok: B0's top DEF with one component moved refused"
	@cp $(B0_TOP_DIR)/final.def $(B0_TOP_DIR)/final.v $(B0_BAD_TOP)/a0_gds/
	@cp $(mcr_top_DIR)/final.gds $(B0_BAD_TOP)/a0_gds/final.gds
	@if $(MAKE) --no-print-directory b0-top-unchanged B0_TOP_CHECK_DIR=$(B0_BAD_TOP)/a0_gds \
	    B0_TOP_CHECK_LOG=$(B0_BAD_TOP)/a0_gds.gds.log B0_TOP_GDS_LOG=$(B0_BAD_TOP)/a0_gds.layers.log > $(B0_BAD_TOP)/a0_gds.log 2>&1; then \
	    cat $(B0_BAD_TOP)/a0_gds.log; echo "FAIL: A0's top GDS passed as B0's"; exit 1; \
	fi
	@grep -q "differ in mcr_slice and the cells below it" $(B0_BAD_TOP)/a0_gds.log \
	    || { cat $(B0_BAD_TOP)/a0_gds.log; echo "FAIL: A0's top GDS was refused for another reason"; exit 1; }
	@grep "^gds compare: FAIL" $(B0_BAD_TOP)/a0_gds.log
	@echo "ok: A0's top GDS in place of B0's refused"

# The top's scan shift and reset run with B0's slice netlist in each of the eight places: the top's
# chains are traced again through B0's slice chains, one flop longer in chain 9.
b0top_SIM_DEFINES := +define+LEVEL_TOP
b0top_SIM_BLOCKS  := $(B0_LAYOUT_DIR)/final.v

$(B0_CHECKS)/top_scan/expect.svh: $(B0_CHECKS)/scan/expect.svh $(B0_TOP_STAMP) scripts/scan_chains.py
	@mkdir -p $(@D)
	@python3 scripts/scan_chains.py $(B0_TOP_DIR)/final.v $@ --chains $(mcr_top_CHAINS) --json $(@D)/chains.json \
	    --block mcr_slice=$(B0_CHECKS)/scan/chains.json > $(@D)/chains.log || { cat $(@D)/chains.log; rm -f $@; exit 1; }
	@tail -1 $(@D)/chains.log

b0-top-scan-sim: $(B0_CHECKS)/top_scan/expect.svh $(CELL_MODELS)
	@$(call gate_sim,b0top,$(B0_TOP_DIR)/final.v,scan_shift_tb,$(B0_CHECKS)/top_scan) \
	    || { grep -E 'FAIL|ERROR|error' $(B0_CHECKS)/top_scan/sim.log | head -20; exit 1; }
	@grep -q 'scan shift: PASS' $(B0_CHECKS)/top_scan/sim.log || { echo "FAIL: the top's scan shift with B0 did not finish"; exit 1; }
	@grep '^scan shift' $(B0_CHECKS)/top_scan/sim.log

b0-top-xcheck: $(B0_LAYOUT_DIR)/final.odb $(B0_TOP_STAMP) $(CELL_MODELS)
	@mkdir -p $(B0_CHECKS)/top_xcheck
	@$(call gate_sim,b0top,$(B0_TOP_DIR)/final.v,xcheck_tb,$(B0_CHECKS)/top_xcheck) \
	    || { grep -E 'ERROR|error' $(B0_CHECKS)/top_xcheck/sim.log | head -20; exit 1; }
	@grep 'x check: PASS' $(B0_CHECKS)/top_xcheck/sim.log || { echo "FAIL: the top's reset run with B0 did not finish"; exit 1; }

# OWN CHECKS OF B0
# As A0's, on B0's layouts and B0's sign-off runs. B0 moves no cell, so the slice's utilization
# is still read from A0's placed slice, and B0's used spares still count as spares here: the
# spare-cell map tells them apart.
.PHONY: check-spares-b0 check-targets-b0 check-ir-split-b0 flat-timing-b0

check-spares-b0: $(B0_TOP_STAMP)
	@$(MAKE) --no-print-directory check-spares SPARES_SLICE_DEF=$(B0_LAYOUT_DIR)/final.def SPARES_TOP_DEF=$(B0_TOP_DIR)/final.def

check-targets-b0: $(B0_TOP_STAMP)
	python3 scripts/check_targets.py --slice-def $(B0_LAYOUT_DIR)/final.def --top-def $(B0_TOP_DIR)/final.def \
	    --lef $(KIT_LEFS) --utilization-def $(mcr_slice_DIR)/2_place.def

check-ir-split-b0:
	@$(MAKE) --no-print-directory check-ir-split IR_SLICE_OUT=$(B0_OUT)/mcr_slice IR_TOP_OUT=$(B0_OUT)/mcr_top

flat-timing-b0:
	@$(MAKE) --no-print-directory flat-timing FLAT_SLICE_OUT=$(B0_OUT)/mcr_slice FLAT_TOP_OUT=$(B0_OUT)/mcr_top \
	    FLAT_WORK=build/checks/flat_b0 FLAT_CSV=build/checks/flat_b0/flat_timing_b0.csv FLAT_TARGET=flat-timing-b0
