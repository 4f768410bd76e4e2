# CROSSTALK NOISE
# The peak crosstalk noise on every net of the final layout, from the sign-off's extraction, against the DC
# noise margins of the receiving pins. Included by the Makefile after mk/own_checks.mk, whose layout and view
# variables it takes.
NOISE_DIR ?= build/noise
NOISE_PARASITICS ?= $(SLEW_PARASITICS)
NOISE_NETLIST ?= $(POWER_RESULTS)/6_final.v
NOISE_DEF ?= $(NOISE_NETLIST:.v=.def)
NOISE_EXTRACTION_LOG ?= $(NOISE_PARASITICS)/slow_1p08V_125C.log
# Simulations run side by side; 4 keeps a whole sign-off within the machine's 15 cores.
NOISE_JOBS := 4

# Runs: devices and views, extraction, wire resistance factor. The back end varies apart from the devices, so
# fast devices are also paired with the largest capacitance (fast_cmax). The extraction's resistance is the
# 25 C value. At 125 C every wire takes the largest metal coefficient, TopMetal1's 3,700 ppm/K over 100 K, which
# bounds every layer. At -40 C the 25 C value lies above the real one.
NOISE_RUNS := fast fast_cmax slow
noise_corner_fast := fast
noise_corner_fast_cmax := fast
noise_corner_slow := slow
noise_views_fast := fast_1p32V_m40C
noise_views_fast_cmax := fast_1p32V_m40C
noise_views_slow := slow_1p08V_125C
noise_spef_fast := fast_1p32V_m40C
noise_spef_fast_cmax := slow_1p08V_125C
noise_spef_slow := slow_1p08V_125C
noise_wire_fast := 1.0
noise_wire_fast_cmax := 1.0
noise_wire_slow := 1.37
NOISE_MARGINS := $(NOISE_DIR)/margins.tsv
NOISE_TIES := $(NOISE_DIR)/ties.tsv
NOISE_CHECK := python3 scripts/crosstalk_noise.py

.PHONY: noise noise-bad

# Input noise margins of every receiving pin of the netlist, and the tie cells' holding resistance
$(NOISE_MARGINS): scripts/noise_margin.py $(NOISE_NETLIST)
	@mkdir -p $(NOISE_DIR)
	python3 scripts/noise_margin.py --netlist $(NOISE_NETLIST) --work $(NOISE_DIR)/margin --out $@.tmp \
	    --ties $(NOISE_TIES) --jobs $(NOISE_JOBS) > $(NOISE_DIR)/margins.log 2>&1 || (cat $(NOISE_DIR)/margins.log; false)
	@mv $@.tmp $@

# Driver slews at each corner. The layout's own mode holds neither scan_en nor test_mode, so every net gets
# an edge; its droop derate scales delays only, so it is set to 1.
$(NOISE_DIR)/%_slews.tsv: scripts/noise_slews.tcl $(OWN_SDC) $(NOISE_NETLIST)
	@mkdir -p $(NOISE_DIR)
	NOISE_LIBS="$(call signoff_libs,$(noise_views_$*))" NOISE_NETLIST=$(NOISE_NETLIST) \
	    NOISE_SPEF=$(NOISE_PARASITICS)/$(noise_spef_$*).spef NOISE_SDC=$(OWN_SDC) NOISE_OUT=$@ \
	    KINGPOST_MODE=flow KINGPOST_DROOP_DERATE=1.0 \
	    sta -no_init -exit scripts/noise_slews.tcl > $(NOISE_DIR)/$*_slews.log 2>&1 || (tail $(NOISE_DIR)/$*_slews.log; false)

# $(1) run, $(2) extraction, $(3) work folder, $(4) netlist, $(5) final DEF
noise_check = $(NOISE_CHECK) check --run $(1) --corner $(noise_corner_$(1)) --spef $(2) \
    --wire-scale $(noise_wire_$(1)) --liberty $(call signoff_libs,$(noise_views_$(1))) \
    --slews $(NOISE_DIR)/$(1)_slews.tsv --margins $(NOISE_MARGINS) --ties $(NOISE_TIES) --sdc $(OWN_SDC) \
    --extraction-log $(NOISE_EXTRACTION_LOG) --netlist $(or $(4),$(NOISE_NETLIST)) --def $(or $(5),$(NOISE_DEF)) \
    --work $(3) --jobs $(NOISE_JOBS)

# One verdict over the corners' reports: each must end in its pass line.
noise_verdict = if $(foreach log,$(1),grep -q "^$(notdir $(basename $(log))) corner: pass" $(log) &&) true; \
    then echo "CROSSTALK NOISE PASS"; else echo "CROSSTALK NOISE FAIL"; fi

noise: $(NOISE_MARGINS) $(foreach run,$(NOISE_RUNS),$(NOISE_DIR)/$(run)_slews.tsv) scripts/crosstalk_noise.py
	$(foreach run,$(NOISE_RUNS),$(call noise_check,$(run),$(NOISE_PARASITICS)/$(noise_spef_$(run)).spef,$(NOISE_DIR)) \
	    > $(NOISE_DIR)/$(run).txt 2>&1 || true;)
	@cat $(foreach run,$(NOISE_RUNS),$(NOISE_DIR)/$(run).txt)
	@$(call noise_verdict,$(foreach run,$(NOISE_RUNS),$(NOISE_DIR)/$(run).txt)) | tee $(NOISE_DIR)/verdict.txt
	@grep -q "^CROSSTALK NOISE PASS" $(NOISE_DIR)/verdict.txt

# Bad inputs at the fast corner, each of which must fail on its own line:
# - coupled: one register data net takes 80 fF of coupling to a clock net of a buf_16;
# - folded: couplings written as 0 onto the register data net whose driver has the slowest edge, all of its
#   ground at the threshold each (at least 100), which the extraction had put in its ground;
# - missing: no extraction;
# - dropped: the extraction without one net of the netlist;
# - stale: a final DEF written after the extraction;
# - foreign: a netlist that the extraction does not belong to, by default the same layout's synthesis netlist
#   (the one that the floorplan read), against this extraction and final DEF. An earlier default, another
#   build's final netlist, is the same layout in a clean build.
NOISE_BAD := $(NOISE_DIR)/bad
NOISE_FOREIGN_NETLIST ?= $(dir $(NOISE_NETLIST))1_2_yosys.v
NOISE_FOREIGN_PARASITICS ?= $(NOISE_PARASITICS)
NOISE_GOOD_SPEF := $(NOISE_PARASITICS)/$(noise_spef_fast).spef

# $(1) case, $(2) expected error line
noise_bad_verdict = grep "^error\|corner:" $(NOISE_BAD)/$(1)/fast.txt; \
    $(call noise_verdict,$(NOISE_BAD)/$(1)/fast.txt) | tee $(NOISE_BAD)/$(1)/verdict.txt; \
    grep -q "$(2)" $(NOISE_BAD)/$(1)/fast.txt && grep -q "^CROSSTALK NOISE FAIL" $(NOISE_BAD)/$(1)/verdict.txt

noise-bad: $(NOISE_MARGINS) $(NOISE_DIR)/fast_slews.tsv scripts/crosstalk_noise.py
	@mkdir -p $(foreach case,coupled folded missing dropped stale foreign,$(NOISE_BAD)/$(case))
	$(NOISE_CHECK) inject --spef $(NOISE_GOOD_SPEF) --out $(NOISE_BAD)/coupled.spef --cap-ff 80
	$(call noise_check,fast,$(NOISE_BAD)/coupled.spef,$(NOISE_BAD)/coupled) > $(NOISE_BAD)/coupled/fast.txt 2>&1 || true
	@$(call noise_bad_verdict,coupled,^error: fast: .* held \(low\|high\) by .*: .*/D (register input) simulated [0-9]* mV reaches its margin)

	$(NOISE_CHECK) inject --spef $(NOISE_GOOD_SPEF) --out $(NOISE_BAD)/folded.spef --zeros 100 \
	    --extraction-log $(NOISE_EXTRACTION_LOG) --slews $(NOISE_DIR)/fast_slews.tsv
	$(call noise_check,fast,$(NOISE_BAD)/folded.spef,$(NOISE_BAD)/folded) > $(NOISE_BAD)/folded/fast.txt 2>&1 || true
	@$(call noise_bad_verdict,folded,^error: fast: .* held \(low\|high\) by .*: .*/D (register input) simulated [0-9]* mV reaches its margin)

	$(call noise_check,fast,$(NOISE_BAD)/missing.spef,$(NOISE_BAD)/missing) > $(NOISE_BAD)/missing/fast.txt 2>&1 || true
	@$(call noise_bad_verdict,missing,^error: .*No such file or directory: .*missing.spef)

	awk '/^\*D_NET/ && !done { skip = 1 } !skip { print } skip && /^\*END/ { skip = 0; done = 1 }' \
	    $(NOISE_GOOD_SPEF) > $(NOISE_BAD)/dropped.spef
	$(call noise_check,fast,$(NOISE_BAD)/dropped.spef,$(NOISE_BAD)/dropped) > $(NOISE_BAD)/dropped/fast.txt 2>&1 || true
	@$(call noise_bad_verdict,dropped,^error: link: .* does not match .*: 1 of its [0-9]* routed nets are missing)

	cp $(NOISE_DEF) $(NOISE_BAD)/stale.def
	$(call noise_check,fast,$(NOISE_GOOD_SPEF),$(NOISE_BAD)/stale,,$(NOISE_BAD)/stale.def) > $(NOISE_BAD)/stale/fast.txt 2>&1 || true
	@$(call noise_bad_verdict,stale,^error: link: .* is older than the final DEF .*stale.def)

	$(call noise_check,fast,$(NOISE_FOREIGN_PARASITICS)/$(noise_spef_fast).spef,$(NOISE_BAD)/foreign,$(NOISE_FOREIGN_NETLIST),$(NOISE_DEF)) \
	    > $(NOISE_BAD)/foreign/fast.txt 2>&1 || true
	@$(call noise_bad_verdict,foreign,^error: link: .* does not match .*: [1-9][0-9]* of its [0-9]* routed nets are missing)
	@echo "noise-bad: the coupled and folded register nets, the missing, dropped, stale and foreign extractions fail, as expected"

# The ECO's table of noise victims (flow/noise_nets.tsv, read by flow/noise_eco.tcl), written from this
# build's noise runs: every net whose simulated peak reached NOISE_ECO_SHARE of a receiver's margin. The table
# names nets and drivers of one layout; a new one changes the layout, so it is committed with the run that it
# came from.
NOISE_ECO_SHARE ?= 0.90
NOISE_ECO_SOURCE ?= the noise runs in $(NOISE_DIR)
.PHONY: noise-eco-list
noise-eco-list:
	python3 scripts/noise_eco_list.py --simulated $(foreach run,$(NOISE_RUNS),$(NOISE_DIR)/$(run)_simulated.tsv) \
	    --share $(NOISE_ECO_SHARE) --lef $(STD_LEF) --source "$(NOISE_ECO_SOURCE)" --out flow/noise_nets.tsv
