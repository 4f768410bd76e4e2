# POWER ACTIVITY AND VIEWS
# Included by mk/own_checks.mk, whose folder variables the defaults below take.
POWER_DIR ?= build/power
POWER_RESULTS ?= build/flow/results/ihp-sg13g2/kingpost/base
POWER_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
POWER_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
POWER_BENCH ?= tb/kingpost_tb.sv
POWER_MODELS := -nospecify \
    -v $(POWER_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
    -v $(POWER_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
    -v $(POWER_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    -v $(POWER_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
    -v $(POWER_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v

# Make would drop the chain's inner files, which other targets read again.
.PRECIOUS: $(POWER_DIR)/rtl/%.log $(POWER_DIR)/gate/%.start.saif $(POWER_DIR)/gate/%.end.saif

# The testbench runs its clock at POWER_PERIOD (ns) where the includer sets one, else at its own default.
power_sim = poppy sim -f $(1) --top kingpost_tb --seed 1 --threads 1 --build-threads 1 $(if $(POWER_PERIOD),+period_ns=$(POWER_PERIOD))

# Window of whole slots, from the RTL run; the gate-level runs must print the same one.
$(POWER_DIR)/rtl/%.log: $(POWER_RTL) $(POWER_BENCH)
	@mkdir -p $(dir $@)
	@printf '%s\n' $(POWER_MODELS) $(abspath $^) > $(dir $@)$*.f
	$(call power_sim,$(dir $@)$*.f) +test=$* > $@.tmp 2>&1 || (tail -20 $@.tmp; false)
	@mv $@.tmp $@
	@grep -E "^FIGURE window|^BENCH" $@

# The flow may rewrite the netlist while the runs go, so they take a copy.
$(POWER_DIR)/gate/kingpost.v: $(POWER_RESULTS)/6_final.v
	@mkdir -p $(dir $@)
	cp $< $@

$(POWER_DIR)/gate/gate.f: $(POWER_DIR)/gate/kingpost.v $(POWER_BENCH)
	@printf '%s\n' $(POWER_MODELS) $(abspath $^) > $@

# Activity counts from a time to the end of the run: one run from the window's start, one from its
# end, and the window is their difference (power_ratios.py window). The window lines are in ns.
power_window = $$(sed -n 's/^FIGURE window_$(2)_ns \([0-9]*\)$$/\1/p' $(1))

# Both runs also count the memories' clock edges over the window (POWER_MONITOR), and must agree.
POWER_MONITOR := tb/kp_memory_count.sv
power_counts = +memory_from_ps=$$(( $(call power_window,$(1),start) * 1000 )) \
    +memory_to_ps=$$(( $(call power_window,$(1),end) * 1000 ))

$(POWER_DIR)/gate/%.start.saif: $(POWER_DIR)/gate/gate.f $(POWER_DIR)/rtl/%.log $(POWER_MONITOR)
	$(call power_sim,$< $(abspath $(POWER_MONITOR))) +test=$* $(call power_counts,$(POWER_DIR)/rtl/$*.log) \
	    --activity $@.tmp --activity-scope kingpost_tb.dut \
	    --activity-from $$(( $(call power_window,$(POWER_DIR)/rtl/$*.log,start) * 1000 )) \
	    > $(POWER_DIR)/gate/$*.start.log 2>&1 || (tail -20 $(POWER_DIR)/gate/$*.start.log; false)
	@mv $@.tmp $@

$(POWER_DIR)/gate/%.end.saif: $(POWER_DIR)/gate/gate.f $(POWER_DIR)/rtl/%.log $(POWER_MONITOR)
	$(call power_sim,$< $(abspath $(POWER_MONITOR))) +test=$* $(call power_counts,$(POWER_DIR)/rtl/$*.log) \
	    --activity $@.tmp --activity-scope kingpost_tb.dut \
	    --activity-from $$(( $(call power_window,$(POWER_DIR)/rtl/$*.log,end) * 1000 )) \
	    > $(POWER_DIR)/gate/$*.end.log 2>&1 || (tail -20 $(POWER_DIR)/gate/$*.end.log; false)
	@mv $@.tmp $@

# Floorplan view for the utilization check, written from the router's database.
$(POWER_DIR)/views/2_floorplan.def: $(POWER_RESULTS)/2_floorplan.odb flow/write_views.tcl
	@mkdir -p $(dir $@)
	KP_ODB=$< KP_VIEW=$(POWER_DIR)/views/2_floorplan /usr/local/bin/laypnr -exit -no_init flow/write_views.tcl \
	    > $(POWER_DIR)/views/2_floorplan.log 2>&1 || (tail -20 $(POWER_DIR)/views/2_floorplan.log; false)
