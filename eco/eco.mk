# REVISION B0
# B0's RTL and testbench are A0's with eco/b0.patch applied, in a copy under build/eco/b0. The
# copy's design files name the patched sources, so B0's sign-off configurations read only the copy.
B0_DIR   := build/eco/b0
B0_PATCH ?= eco/b0.patch
B0_OUT   := build/signoff-b0

.PHONY: b0-sources b0-function

# The patch is made against the frozen A0 sources, so a hunk that only fits at an offset or with
# fuzz means that those sources have changed, and the copy is refused.
b0-sources:
	@rm -rf $(B0_DIR)
	@mkdir -p $(B0_DIR)
	@cp -r rtl tb design.json designs $(B0_DIR)/
	@patch -d $(B0_DIR) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- \
	    -i $(abspath $(B0_PATCH)) > $(B0_DIR)/patch.log 2>&1 || { cat $(B0_DIR)/patch.log; exit 1; }
	@if grep '^Hunk' $(B0_DIR)/patch.log; then echo "$(B0_PATCH) does not apply cleanly"; exit 1; fi
	@sed -i -e 's#"rtl/#"$(B0_DIR)/rtl/#' -e 's#"tb/#"$(B0_DIR)/tb/#' \
	    $(B0_DIR)/design.json $(B0_DIR)/designs/mcr_slice.json
	@echo "B0 sources in $(B0_DIR)"

b0-function: b0-sources
	signoff run signoff/mcr_top_b0.toml --only design,bench,coverage,mutants -j 6 --out $(B0_OUT)/mcr_top-function
