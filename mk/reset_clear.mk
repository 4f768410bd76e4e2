# RESET-CLEAR TIMING
# Every path from the reset's source through a register's clear or preset pin to an output port, on the
# final layout, against the port's output budget: each mode at every corner with the sign-off's extraction
# and 5% OCV, and at slow and fast with the crosstalk check's judged bound, whose threshold copies make
# crosstalk writes. The sign-off times without these arcs. It takes the crosstalk check's variables.
RESET_CLEAR_DIR ?= build/reset_clear
RESET_CLEAR := python3 scripts/reset_clear_timing.py
RESET_CLEAR_JOBS := 3

reset_clear_timing = $(RESET_CLEAR) run --netlist $(CROSSTALK_NETLIST) --sdc $(OWN_SDC) \
    --slow-libs $(call signoff_libs,slow_1p08V_125C) --typ-libs $(call signoff_libs,typ_1p20V_25C) \
    --fast-libs $(call signoff_libs,fast_1p32V_m40C) --spef-dir $(1) --threshold-dir $(CROSSTALK_DIR)/spef \
    --report $(CROSSTALK_RUN)/report.json --report-115 $(CROSSTALK_RUN_115)/report.json \
    --period-115 $(CROSSTALK_PERIOD_115) --script scripts/reset_clear_timing.tcl --jobs $(RESET_CLEAR_JOBS) \
    --out $(2) $(3)

.PHONY: reset-clear reset-clear-bad

reset-clear: scripts/reset_clear_timing.py scripts/reset_clear_timing.tcl $(OWN_SDC)
	@mkdir -p $(RESET_CLEAR_DIR)
	$(call reset_clear_timing,$(CROSSTALK_PARASITICS),$(RESET_CLEAR_DIR)) > $(RESET_CLEAR_DIR)/reset_clear.txt 2>&1 || true
	@cat $(RESET_CLEAR_DIR)/reset_clear.txt
	@grep -q "^RESET CLEAR TIMING PASS" $(RESET_CLEAR_DIR)/reset_clear.txt

# Three bad inputs, each at 140 MHz and slow alone: the net that reaches the clear of the tap stream's valid
# register loaded with 2 pF to ground, which only the clear path crosses; the tap stream's valid taken as a
# gated port, whose reset passes the register's clear and no gate; and parasitics that are not there.
RESET_CLEAR_BAD := $(RESET_CLEAR_DIR)/bad
RESET_CLEAR_BAD_RUN = --runs func_140 --corners slow
reset-clear-bad: scripts/reset_clear_timing.py scripts/reset_clear_timing.tcl $(OWN_SDC)
	@mkdir -p $(RESET_CLEAR_BAD)/loaded
	$(RESET_CLEAR) bad-spef --spef $(CROSSTALK_PARASITICS)/slow_1p08V_125C.spef --instance 'u_tap_out.tap_tvalid*' \
	    --extra-ff 2000 --out $(RESET_CLEAR_BAD)/loaded/slow_1p08V_125C.spef
	$(call reset_clear_timing,$(RESET_CLEAR_BAD)/loaded,$(RESET_CLEAR_BAD)/loaded,$(RESET_CLEAR_BAD_RUN)) \
	    > $(RESET_CLEAR_BAD)/loaded.log 2>&1 || true
	cat $(RESET_CLEAR_BAD)/loaded.log
	@grep -q "^error: func_140 slow factor1: setup of tap_tvalid through u_tap_out.tap_tvalid.*/RESET_B is -[0-9.]* ns, under" \
	    $(RESET_CLEAR_BAD)/loaded.log
	@grep -q "^RESET CLEAR TIMING FAIL" $(RESET_CLEAR_BAD)/loaded.log
	$(call reset_clear_timing,$(CROSSTALK_PARASITICS),$(RESET_CLEAR_BAD)/gate,$(RESET_CLEAR_BAD_RUN) \
	    --gate-ports dec_tready smp_tready tap_tvalid) > $(RESET_CLEAR_BAD)/gate.log 2>&1 || true
	cat $(RESET_CLEAR_BAD)/gate.log
	@grep -q "^error: func_140 slow factor1: tap_tvalid: the reset reaches 0 inputs of .* directly, not one" \
	    $(RESET_CLEAR_BAD)/gate.log
	@grep -q "^RESET CLEAR TIMING FAIL" $(RESET_CLEAR_BAD)/gate.log
	$(call reset_clear_timing,$(RESET_CLEAR_BAD)/missing,$(RESET_CLEAR_BAD)/missing,$(RESET_CLEAR_BAD_RUN)) \
	    > $(RESET_CLEAR_BAD)/missing.log 2>&1 || true
	cat $(RESET_CLEAR_BAD)/missing.log
	@grep -q "^error: .*/missing/slow_1p08V_125C.spef: no such SPEF" $(RESET_CLEAR_BAD)/missing.log
	@grep -q "^RESET CLEAR TIMING FAIL" $(RESET_CLEAR_BAD)/missing.log
	@echo "reset-clear-bad: the loaded clear net, the ungated port taken as gated and the missing parasitics fail, as expected"
