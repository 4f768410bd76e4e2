# CROSSTALK IN TIMING
# Setup and hold of the final layout with the extraction's coupling capacitance switched against each
# path (factor 2) or with it (factor 0). The judged reading puts the late side of every path at 2 and the
# early side at 0, so setup takes launch and data at 2 and the capture clock at 0, and hold the reverse.
# It takes the layout and view variables of mk/own_checks.mk and the 115 MHz grade's period from the Makefile.
CROSSTALK_DIR ?= build/crosstalk
CROSSTALK_RUN ?= $(patsubst %/,%,$(dir $(SLEW_PARASITICS)))
CROSSTALK_RUN_115 ?= build/signoff/full115
CROSSTALK_PARASITICS ?= $(CROSSTALK_RUN)/parasitics
CROSSTALK_NETLIST ?= $(POWER_RESULTS)/6_final.v
CROSSTALK_PERIOD_115 ?= $(GRADE_PERIOD)
CROSSTALK_RUNS ?= func_140 func_115 shift
CROSSTALK_JOBS := 2

# The extraction writes many couplings as 0 and keeps their capacitance in ground (RCX-0440 names a
# 0.1 fF threshold). The check judges a copy with each of them at 0.1 fF. That is not proven a bound,
# since the same file keeps couplings far under 0.1 fF. An own extraction at a lower -coupling_threshold
# was tried and dropped, because any value from 0.01 to 1 fF wrote the same SPEF.
CROSSTALK_THRESHOLD_FF := 0.1
CROSSTALK := python3 scripts/crosstalk_timing.py

crosstalk_timing = $(CROSSTALK) run --report $(CROSSTALK_RUN)/report.json --report-115 $(CROSSTALK_RUN_115)/report.json \
    --period-115 $(CROSSTALK_PERIOD_115) --netlist $(CROSSTALK_NETLIST) --sdc $(OWN_SDC) \
    --slow-libs $(call signoff_libs,slow_1p08V_125C) --fast-libs $(call signoff_libs,fast_1p32V_m40C) \
    --slow-spef $(1) --fast-spef $(CROSSTALK_PARASITICS)/fast_1p32V_m40C.spef --script scripts/crosstalk_timing.tcl \
    --threshold-ff $(CROSSTALK_THRESHOLD_FF) --jobs $(CROSSTALK_JOBS) --out $(2) $(or $(3),--runs $(CROSSTALK_RUNS))

.PHONY: crosstalk crosstalk-bad coupling-probe-bad

crosstalk: scripts/crosstalk_timing.py scripts/crosstalk_timing.tcl $(OWN_SDC)
	@test -n "$(CROSSTALK_PERIOD_115)" || (echo "CROSSTALK TIMING FAIL: no period for the 115 MHz grade"; false)
	@mkdir -p $(CROSSTALK_DIR)
	$(call crosstalk_timing,$(CROSSTALK_PARASITICS)/slow_1p08V_125C.spef,$(CROSSTALK_DIR)) \
	    > $(CROSSTALK_DIR)/crosstalk.txt 2>&1 || true
	@cat $(CROSSTALK_DIR)/crosstalk.txt
	@grep -q "^CROSSTALK TIMING PASS" $(CROSSTALK_DIR)/crosstalk.txt

# Four bad slow-corner parasitics, each timed at 140 MHz only: the nets of the worst setup path that the
# last good run found, the most coupled of them given 1 pF more coupling, several nanoseconds of delay on the
# path; every clock net, its ground written as coupling, which the sign-off reads as before and a reading with
# every coupling at 2 credits, while the judged reading takes the capture clock at 0; a copy with every coupling folded into ground, as
# an extraction without coupling writes it; and a file that is not there.
CROSSTALK_BAD := $(CROSSTALK_DIR)/bad
CROSSTALK_WORST := $(CROSSTALK_DIR)/worst_setup_nets.txt
CROSSTALK_CLOCK_NETS := $(CROSSTALK_DIR)/clock_nets.tsv
CROSSTALK_JUDGED_SETUP := setup at slow, launch and data at 2, capture clock at 0, folded couplings at $(CROSSTALK_THRESHOLD_FF) fF

crosstalk-bad: scripts/crosstalk_timing.py scripts/crosstalk_timing.tcl $(OWN_SDC) coupling-probe-bad
	@test -s $(CROSSTALK_WORST) || (echo "$(CROSSTALK_WORST) is missing: run make crosstalk first"; false)
	@test -s $(CROSSTALK_CLOCK_NETS) || (echo "$(CROSSTALK_CLOCK_NETS) is missing: run make crosstalk first"; false)
	@mkdir -p $(CROSSTALK_BAD)
	$(CROSSTALK) bad-spef --spef $(CROSSTALK_PARASITICS)/slow_1p08V_125C.spef --nets $(CROSSTALK_WORST) \
	    --extra-ff 1000 --out $(CROSSTALK_BAD)/coupled.spef
	$(call crosstalk_timing,$(CROSSTALK_BAD)/coupled.spef,$(CROSSTALK_BAD)/coupled,--runs func_140) \
	    > $(CROSSTALK_BAD)/coupled.log 2>&1 || true
	cat $(CROSSTALK_BAD)/coupled.log
	@grep -q "^error: func_140: $(CROSSTALK_JUDGED_SETUP) is -[0-9.]* ns, under +0.000 ns" $(CROSSTALK_BAD)/coupled.log
	@grep -q "^CROSSTALK TIMING FAIL" $(CROSSTALK_BAD)/coupled.log
	tail -n +2 $(CROSSTALK_CLOCK_NETS) | cut -f1 > $(CROSSTALK_BAD)/clock_nets.txt
	$(CROSSTALK) bad-spef --capture --spef $(CROSSTALK_PARASITICS)/slow_1p08V_125C.spef --nets $(CROSSTALK_BAD)/clock_nets.txt \
	    --out $(CROSSTALK_BAD)/capture.spef
	$(call crosstalk_timing,$(CROSSTALK_BAD)/capture.spef,$(CROSSTALK_BAD)/capture,--runs func_140) \
	    > $(CROSSTALK_BAD)/capture.log 2>&1 || true
	cat $(CROSSTALK_BAD)/capture.log
	@grep -q "^  setup at slow, factor 1: .* (sign-off .*, [-+]0\.[0-9] ps)" $(CROSSTALK_BAD)/capture.log
	@grep -q "^  setup at slow, every coupling at factor 2, folded couplings at .*, meets +0.000 ns, reported" \
	    $(CROSSTALK_BAD)/capture.log
	@grep -q "^error: func_140: $(CROSSTALK_JUDGED_SETUP) is -[0-9.]* ns, under +0.000 ns" $(CROSSTALK_BAD)/capture.log
	@grep -q "^CROSSTALK TIMING FAIL" $(CROSSTALK_BAD)/capture.log
	$(CROSSTALK) bad-spef --spef $(CROSSTALK_PARASITICS)/slow_1p08V_125C.spef --fold --out $(CROSSTALK_BAD)/folded.spef
	$(call crosstalk_timing,$(CROSSTALK_BAD)/folded.spef,$(CROSSTALK_BAD)/folded,--runs func_140) \
	    > $(CROSSTALK_BAD)/folded.log 2>&1 || true
	cat $(CROSSTALK_BAD)/folded.log
	@grep -q "^error: .*/folded.spef: no coupling capacitance, so no factor can bound crosstalk" $(CROSSTALK_BAD)/folded.log
	@grep -q "^CROSSTALK TIMING FAIL" $(CROSSTALK_BAD)/folded.log
	$(call crosstalk_timing,$(CROSSTALK_BAD)/missing.spef,$(CROSSTALK_BAD)/missing,--runs func_140) \
	    > $(CROSSTALK_BAD)/missing.log 2>&1 || true
	cat $(CROSSTALK_BAD)/missing.log
	@grep -q "^error: .*/missing.spef: no such SPEF" $(CROSSTALK_BAD)/missing.log
	@grep -q "^CROSSTALK TIMING FAIL" $(CROSSTALK_BAD)/missing.log
	@echo "crosstalk-bad: the added coupling, the clock nets' coupling, the folded coupling and the missing file fail, as expected"

# COUPLING PROBE
# Two buffers' nets with 4 fF to ground and 8 fF of coupling each. A copy scaled by 2 in full passes the
# probe at factor 2; a copy with the factor written into only one of the victim's two couplings must fail.
COUPLING_PROBE_CASE := tests/cases/coupling_probe
COUPLING_PROBE_DIR := $(CROSSTALK_BAD)/probe
coupling_probe = PROBE_LIB=$(firstword $(call signoff_libs,slow_1p08V_125C)) PROBE_SPEF=$(1) PROBE_READ_FACTOR=$(2) \
    PROBE_FACTOR=2 sta -no_init -exit -threads 1 $(COUPLING_PROBE_CASE)/probe.tcl

coupling-probe-bad: scripts/coupling_probe.tcl $(COUPLING_PROBE_CASE)/probe.tcl
	@mkdir -p $(COUPLING_PROBE_DIR)
	$(call coupling_probe,$(COUPLING_PROBE_CASE)/probe.spef,2) > $(COUPLING_PROBE_DIR)/kept.log 2>&1 || true
	awk '/^\*CAP/ { cap = 1 } /^\*RES/ { cap = 0 } cap && NF == 4 { $$4 *= 2 } { print }' \
	    $(COUPLING_PROBE_CASE)/probe.spef > $(COUPLING_PROBE_DIR)/scaled.spef
	$(call coupling_probe,$(COUPLING_PROBE_DIR)/scaled.spef,1) > $(COUPLING_PROBE_DIR)/scaled.log 2>&1 || true
	awk '/^\*CAP/ { cap = 1; seen = 0 } /^\*RES/ { cap = 0 } cap && NF == 4 && !seen++ { $$4 *= 2 } { print }' \
	    $(COUPLING_PROBE_CASE)/probe.spef > $(COUPLING_PROBE_DIR)/half.spef
	$(call coupling_probe,$(COUPLING_PROBE_DIR)/half.spef,1) > $(COUPLING_PROBE_DIR)/half.log 2>&1 || true
	cat $(COUPLING_PROBE_DIR)/kept.log $(COUPLING_PROBE_DIR)/scaled.log $(COUPLING_PROBE_DIR)/half.log | grep -v "^Warning"
	@grep -q "^COUPLING PROBE PASS" $(COUPLING_PROBE_DIR)/kept.log
	@grep -q "^COUPLING PROBE PASS" $(COUPLING_PROBE_DIR)/scaled.log
	@grep -q "^error: .*half.spef read at 1: the max wire capacitance of victim is 15.0000 fF, not the *20.0000 fF" \
	    $(COUPLING_PROBE_DIR)/half.log
	@grep -q "^COUPLING PROBE FAIL" $(COUPLING_PROBE_DIR)/half.log
	@echo "coupling-probe-bad: a copy scaled in full passes and one scaled in half fails, as expected"
