# BUSY-CYCLE CHARGE
# Charge per cycle over one slot of the full-load run, on the final netlist and extraction at the typical
# corner: in windows over the whole slot, then cycle by cycle over the worst window. Included by the
# Makefile after mk/own_checks.mk, whose layout and power variables it takes.
include tools/charge.mk

CHARGE_DIR := $(POWER_DIR)/charge

# Cycles from one slot of the bench to the next, and cycles a window (the plan, Busy-cycle charge)
CHARGE_SLOT := 77622
CHARGE_WINDOW := 64
CHARGE_JOBS := 8

# The block's capacitance between the rails (nF): the flow's decap as placed and half the nodes that hold
# their level in a busy cycle (plan, Decoupling). Our droop target (mV).
CHARGE_CAPACITANCE_NF := 2.40
CHARGE_DROOP_MV := 84
CHARGE := python3 scripts/window_charge.py
CHARGE_TIMER := sta -no_init -exit

charge_time = $$(sed -n 's/^$(1) //p' $(CHARGE_DIR)/slot.txt)
charge_slice = $(CHARGE) slice --vcd $(CHARGE_DIR)/workload.vcd --dump-log $(CHARGE_DIR)/workload.dump.log \
    --times $(CHARGE_DIR)/slot.txt --netlist $(POWER_NETLIST) $(addprefix --liberty ,$(POWER_LIBS)) \
    --period $(POWER_PERIOD) --window $(CHARGE_WINDOW)
charge_power = $(CHARGE) power --slice $(CHARGE_DIR)/slice --vcd $(CHARGE_DIR)/workload.vcd \
    --activity-log $(CHARGE_DIR)/workload.activity.log --netlist $(POWER_NETLIST) \
    $(addprefix --liberty ,$(POWER_LIBS)) --sdc $(OWN_SDC) --spef $(POWER_SPEF) --period $(POWER_PERIOD) \
    --timer "$(CHARGE_TIMER)" --tcl scripts/window_power.tcl --jobs $(CHARGE_JOBS)

.PHONY: charge charge-bad
.PRECIOUS: $(CHARGE_DIR)/workload.vcd $(CHARGE_DIR)/workload.saif

$(CHARGE_DIR)/slot.txt: $(POWER_DIR)/rtl/workload.log
	@mkdir -p $(dir $@)
	$(CHARGE) times --rtl-log $< --period $(POWER_PERIOD) --cycles $(CHARGE_SLOT) --out $@

# The two runs can go side by side, a simulator thread each.
$(CHARGE_DIR)/workload.vcd: $(POWER_DIR)/gate/gate.f $(CHARGE_DIR)/slot.txt tb/kp_charge_dump.sv
	$(call charge_dump,$<,$@.tmp,$(call charge_time,dump_start_ps),$(call charge_time,dump_end_ps)) \
	    > $(CHARGE_DIR)/workload.dump.log 2>&1 || (tail -20 $(CHARGE_DIR)/workload.dump.log; false)
	@mv $@.tmp $@

$(CHARGE_DIR)/workload.saif: $(POWER_DIR)/gate/gate.f $(CHARGE_DIR)/slot.txt tb/kp_charge_dump.sv
	$(call charge_activity,$<,$@.tmp,$(call charge_time,start_ps),$(call charge_time,end_ps)) \
	    > $(CHARGE_DIR)/workload.activity.log 2>&1 || (tail -20 $(CHARGE_DIR)/workload.activity.log; false)
	@mv $@.tmp $@

# The slice waits for both runs, so that it has its threads to itself.
$(CHARGE_DIR)/slice/meta.json: $(CHARGE_DIR)/workload.vcd $(CHARGE_DIR)/slot.txt $(POWER_NETLIST) scripts/window_charge.py \
                               | $(CHARGE_DIR)/workload.saif
	$(charge_slice) --jobs $(CHARGE_JOBS) --out $(CHARGE_DIR)/slice > $(CHARGE_DIR)/slice.log 2>&1 || (cat $(CHARGE_DIR)/slice.log; false)
	@cat $(CHARGE_DIR)/slice.log

$(CHARGE_DIR)/power.npz: $(CHARGE_DIR)/slice/meta.json $(CHARGE_DIR)/workload.saif scripts/window_power.tcl \
                         $(OWN_SDC) $(POWER_SPEF)
	$(charge_power) --activity $(CHARGE_DIR)/workload.saif --work $(CHARGE_DIR)/work --out $@ \
	    > $(CHARGE_DIR)/power.log 2>&1 || (tail -20 $(CHARGE_DIR)/power.log; false)
	@cat $(CHARGE_DIR)/power.log

# The report is kept when a check fails, and only its PASS line passes, so that a crash fails too.
$(CHARGE_DIR)/charge.txt: $(CHARGE_DIR)/power.npz scripts/window_charge.py
	$(CHARGE) report --slice $(CHARGE_DIR)/slice --power $< --capacitance-nf $(CHARGE_CAPACITANCE_NF) \
	    --droop-mv $(CHARGE_DROOP_MV) --csv $(CHARGE_DIR)/charge.csv --out $@ > $(CHARGE_DIR)/report.log 2>&1 || true
	@test -s $@ || (tail -20 $(CHARGE_DIR)/report.log; false)

charge: $(CHARGE_DIR)/charge.txt
	@cat $<
	@grep -q "^CHARGE PASS" $<

# Two bad inputs: a slot that starts before the dump or ends beyond it, and a missing activity file.
charge-bad: $(CHARGE_DIR)/workload.vcd $(CHARGE_DIR)/slot.txt $(POWER_NETLIST)
	@mkdir -p $(CHARGE_DIR)/bad
	$(charge_slice) --cycles $$(( $(CHARGE_SLOT) + 2 )) --out $(CHARGE_DIR)/bad > $(CHARGE_DIR)/bad_end.log 2>&1 || true
	cat $(CHARGE_DIR)/bad_end.log
	@grep -q "^error: window .* ends at .* ps, beyond the dump, which ends at .* ps" $(CHARGE_DIR)/bad_end.log
	@grep -q "^CHARGE FAIL" $(CHARGE_DIR)/bad_end.log
	$(charge_slice) --start-ps $$(( $(call charge_time,start_ps) - 10 * $(call charge_time,period_ps) )) \
	    --out $(CHARGE_DIR)/bad > $(CHARGE_DIR)/bad_start.log 2>&1 || true
	cat $(CHARGE_DIR)/bad_start.log
	@grep -q "^error: window 0 starts at .* ps, where the dump is off" $(CHARGE_DIR)/bad_start.log
	@grep -q "^CHARGE FAIL" $(CHARGE_DIR)/bad_start.log
	$(charge_power) --activity $(CHARGE_DIR)/bad/missing.saif --work $(CHARGE_DIR)/bad --out $(CHARGE_DIR)/bad/power.npz \
	    > $(CHARGE_DIR)/bad_missing.log 2>&1 || true
	cat $(CHARGE_DIR)/bad_missing.log
	@grep -q "^error: .*/missing.saif: missing or empty activity file" $(CHARGE_DIR)/bad_missing.log
	@grep -q "^CHARGE FAIL" $(CHARGE_DIR)/bad_missing.log
