# GLITCH POWER
# The busy-cycle charge is counted from zero-delay runs. Here the worst window and the busy window closest
# to the busy mean are played again with the layout's typical delays, and both runs go through the timer as
# the charge tool's windows do. Included by the Makefile after mk/charge.mk, whose folders it takes.
GLITCH_DIR := build/glitch
GLITCH_NETLIST := $(GLITCH_DIR)/kingpost.v
include tools/glitch.mk

GLITCH_SDF := $(GLITCH_DIR)/kingpost.sdf
GLITCH_JOBS := 4
GLITCH := python3 scripts/glitch_share.py
GLITCH_WINDOWS := worst mean_busy

glitch_time = $$(awk '$$1 == "$(2)" {print $$$(3)}' $(1))
glitch_share = $(GLITCH) share --windows $(1) --runs $(2) --sdf $(GLITCH_SDF) --slice $(CHARGE_DIR)/slice \
    --power $(CHARGE_DIR)/power.npz --netlist $(GLITCH_NETLIST) $(addprefix --liberty ,$(POWER_LIBS)) --sdc $(OWN_SDC) \
    --spef $(POWER_SPEF) --period $(POWER_PERIOD) --timer "$(CHARGE_TIMER)" --tcl scripts/window_power.tcl \
    --jobs $(GLITCH_JOBS) --work $(3)

.PHONY: glitch glitch-bad
.PRECIOUS: $(GLITCH_DIR)/runs/%.saif

# The flow may rewrite the netlist while the runs go, so they take a copy.
$(GLITCH_NETLIST): $(POWER_RESULTS)/6_final.v
	@mkdir -p $(dir $@)
	cp $< $@

$(GLITCH_SDF): $(GLITCH_NETLIST) $(POWER_SPEF) $(OWN_SDC) scripts/write_sdf.tcl
	KINGPOST_MODE=func SDF_LIBS="$(POWER_LIBS)" SDF_NETLIST=$(GLITCH_NETLIST) SDF_SDC=$(OWN_SDC) SDF_SPEF=$(POWER_SPEF) \
	    SDF_OUT=$@.tmp sta -no_init -exit scripts/write_sdf.tcl > $(GLITCH_DIR)/sdf.log 2>&1 \
	    || (tail -20 $(GLITCH_DIR)/sdf.log; false)
	@mv $@.tmp $@

# The charge tool's results are only read, so that no date in its chain starts its long runs from here. The
# window file is rewritten only when it changes, so that a new script date does not start the runs again.
$(GLITCH_DIR)/windows.txt: scripts/glitch_share.py
	@test -s $(CHARGE_DIR)/charge.txt || (echo "no busy-cycle charge in $(CHARGE_DIR): make charge first"; false)
	@mkdir -p $(dir $@)
	$(GLITCH) windows --charge-csv $(CHARGE_DIR)/charge.csv --power $(CHARGE_DIR)/power.npz --slice $(CHARGE_DIR)/slice \
	    --out $@.new > $(GLITCH_DIR)/windows.log 2>&1 || (cat $(GLITCH_DIR)/windows.log; false)
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# One run a window and a delay kind; at most four go side by side (make -j4), a simulator thread each.
$(GLITCH_DIR)/runs/zero_%.saif: $(GLITCH_DIR)/zero.f $(GLITCH_DIR)/windows.txt tb/kp_charge_dump.sv
	@mkdir -p $(dir $@)
	$(call glitch_run,$<,$@,$(call glitch_time,$(GLITCH_DIR)/windows.txt,$*,3),$(call glitch_time,$(GLITCH_DIR)/windows.txt,$*,4),,$(GLITCH_DIR)/runs/zero_$*.log)

$(GLITCH_DIR)/runs/timed_%.saif: $(GLITCH_DIR)/timed.f $(GLITCH_SDF) $(GLITCH_DIR)/windows.txt tb/kp_charge_dump.sv
	@mkdir -p $(dir $@)
	$(call glitch_run,$<,$@,$(call glitch_time,$(GLITCH_DIR)/windows.txt,$*,3),$(call glitch_time,$(GLITCH_DIR)/windows.txt,$*,4),$(call glitch_sdf,$(GLITCH_SDF),kingpost_tb.dut,$(GLITCH_DIR)/runs/timed_$*.violations),$(GLITCH_DIR)/runs/timed_$*.log)

# The report is kept when a check fails, and only its PASS line passes, so that a crash fails too.
$(GLITCH_DIR)/glitch.txt: $(foreach kind,zero timed,$(foreach window,$(GLITCH_WINDOWS),$(GLITCH_DIR)/runs/$(kind)_$(window).saif)) \
                          $(GLITCH_DIR)/windows.txt scripts/glitch_share.py scripts/window_power.tcl
	$(call glitch_share,$(GLITCH_DIR)/windows.txt,$(GLITCH_DIR)/runs,$(GLITCH_DIR)/work) --tsv $(GLITCH_DIR)/glitch_share.tsv --out $@ \
	    > $(GLITCH_DIR)/share.log 2>&1 || true
	@test -s $@ || (tail -20 $(GLITCH_DIR)/share.log; false)

# The measured shares raise the busy-cycle charge group by group: the worst window's on the worst window and
# cycle, the busy window's on every busy window.
$(GLITCH_DIR)/charge.txt: $(GLITCH_DIR)/glitch.txt scripts/glitch_share.py
	$(GLITCH) charge --tsv $(GLITCH_DIR)/glitch_share.tsv --charge-csv $(CHARGE_DIR)/charge.csv \
	    --cycles-csv $(CHARGE_DIR)/charge_cycles.csv --capacitance-nf $(CHARGE_CAPACITANCE_NF) --out $@ \
	    > $(GLITCH_DIR)/charge.log 2>&1 || (cat $(GLITCH_DIR)/charge.log; false)

glitch: $(GLITCH_DIR)/glitch.txt $(GLITCH_DIR)/charge.txt
	@cat $^
	@grep -q "^GLITCH PASS" $<
	@grep -q "^GLITCH CHARGE PASS" $(GLITCH_DIR)/charge.txt

# Bad inputs: an SDF read on the bench's top instead of the dut, which annotates nothing; a worst window one
# window later than the runs cover; and copies of the runs with a clock toggle count and time at X changed in
# a timed run, every toggle count of a zero-delay run changed, and timing-check figures changed.
GLITCH_BAD := $(GLITCH_DIR)/bad
glitch-bad: $(GLITCH_DIR)/glitch.txt $(GLITCH_DIR)/timed.f $(GLITCH_SDF)
	@mkdir -p $(GLITCH_BAD)
	$(call glitch_run,$(GLITCH_DIR)/timed.f,$(GLITCH_BAD)/scope.saif,1000,2000000,$(call glitch_sdf,$(GLITCH_SDF),kingpost_tb,$(GLITCH_BAD)/scope.violations),$(GLITCH_BAD)/scope.log)
	$(GLITCH) annotation --counts $(GLITCH_BAD)/scope.counts --sdf $(GLITCH_SDF) > $(GLITCH_BAD)/scope.txt 2>&1 || true
	cat $(GLITCH_BAD)/scope.txt
	@grep -q "^error: .*: [0-9]* of [0-9]* cells matched; 0 of [0-9]* delay arcs applied .*: [0-9]* cells of the SDF not matched" \
	    $(GLITCH_BAD)/scope.txt
	@grep -q "^GLITCH FAIL" $(GLITCH_BAD)/scope.txt

	awk -v span=$$(( $(CHARGE_WINDOW) * $(call charge_time,period_ps) )) '$$1 == "worst" {$$2 += 1; $$3 += span; $$4 += span} 1' \
	    $(GLITCH_DIR)/windows.txt > $(GLITCH_BAD)/later.txt
	$(call glitch_share,$(GLITCH_BAD)/later.txt,$(GLITCH_DIR)/runs,$(GLITCH_BAD)/work) --tsv $(GLITCH_BAD)/later.tsv \
	    --out $(GLITCH_BAD)/later.txt.report > $(GLITCH_BAD)/later.log 2>&1 || true
	cat $(GLITCH_BAD)/later.log
	@grep -q "^error: window worst ([0-9]*, [0-9]* to [0-9]* ps) lies outside the timed run, which covers" \
	    $(GLITCH_BAD)/later.log
	@grep -q "^GLITCH FAIL" $(GLITCH_BAD)/later.log

	rm -rf $(GLITCH_BAD)/runs
	mkdir -p $(GLITCH_BAD)/runs
	cp $(GLITCH_DIR)/runs/*.log $(GLITCH_DIR)/runs/*.counts $(GLITCH_DIR)/runs/*.saif $(GLITCH_BAD)/runs/
	sed -i '/^(clk /s/(TX 0) (TC \([0-9]*\))/(TX 1000) (TC 1\1)/' $(GLITCH_BAD)/runs/timed_worst.saif
	sed -i 's/(TC \([1-9]\)/(TC 1\1/' $(GLITCH_BAD)/runs/zero_mean_busy.saif
	sed -i 's/^violations_on_cells .*/violations_on_cells 2/; s/^memory_hold_ps .*/memory_hold_ps 100/' \
	    $(GLITCH_BAD)/runs/timed_worst.counts
	$(call glitch_share,$(GLITCH_DIR)/windows.txt,$(GLITCH_BAD)/runs,$(GLITCH_BAD)/work) --tsv $(GLITCH_BAD)/edited.tsv \
	    --out $(GLITCH_BAD)/edited.txt > $(GLITCH_BAD)/edited.log 2>&1 || true
	grep "^error\|^GLITCH" $(GLITCH_BAD)/edited.log
	@grep -q "^error: timed run of window worst: 2 timing-check violations on standard cells" $(GLITCH_BAD)/edited.log
	@grep -q "^error: timed run of window worst: a memory hold of 100 ps, under the SDF's [0-9]* ps" $(GLITCH_BAD)/edited.log
	@grep -q "^error: window worst: 1 register, memory or clock nets toggle otherwise in the timed run, such as clk" \
	    $(GLITCH_BAD)/edited.log
	@grep -q "^error: window worst: [0-9]* nets unknown for a time in the timed run" $(GLITCH_BAD)/edited.log
	@grep -q "^error: window mean_busy: the zero-delay run toggles [0-9]* nets otherwise than the charge tool's" \
	    $(GLITCH_BAD)/edited.log
	@grep -q "^error: window mean_busy: zero-delay energy differs from the charge tool's window [0-9]* by" \
	    $(GLITCH_BAD)/edited.log
	@grep -q "^GLITCH FAIL" $(GLITCH_BAD)/edited.log

	$(GLITCH) charge --tsv tests/cases/glitch_share_bad.tsv --charge-csv $(CHARGE_DIR)/charge.csv \
	    --cycles-csv $(CHARGE_DIR)/charge_cycles.csv --capacitance-nf $(CHARGE_CAPACITANCE_NF) \
	    --out $(GLITCH_BAD)/charge.txt > $(GLITCH_BAD)/charge.log 2>&1 || true
	cat $(GLITCH_BAD)/charge.log
	@grep -q "^error: tests/cases/glitch_share_bad.tsv: no total for the window mean_busy" $(GLITCH_BAD)/charge.log
	@grep -q "^GLITCH CHARGE FAIL" $(GLITCH_BAD)/charge.log
