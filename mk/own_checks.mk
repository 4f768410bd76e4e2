# OWN SIGN-OFF CHECKS
# Included by the Makefile after its folder variables; on its own (make -f mk/own_checks.mk) it
# falls back to the same folders.
PDK_ROOT ?= /opt/pdk
POWER_DIR ?= build/power
POWER_RESULTS ?= $(or $(RESULTS),build/flow/results/ihp-sg13g2/kingpost/base)

# Every power figure is at the design's clock, which sign-off also gives the testbench: the simulation runs take
# it, so the activity per cycle is the testbench's, and the constraints of the power report take it too.
POWER_PERIOD := $(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

include tools/power.mk
include mk/cell_views.mk

OWN_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
OWN_SRAMS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
OWN_TECH_LEF := $(OWN_KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef
OWN_LEFS := $(OWN_TECH_LEF) $(OWN_KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
    $(foreach sram,$(OWN_SRAMS),$(OWN_KIT)/sg13g2_sram/lef/$(sram).lef)
OWN_SDC := constraints/kingpost.sdc

.PRECIOUS: $(POWER_DIR)/%.window.saif

.PHONY: power power-bad clock-tree clock-tree-bad clock-slew clock-slew-bad reset-tree reset-tree-bad utilization \
        utilization-bad own-checks own-checks-bad

# POWER RATIOS
POWER_LIBS := $(call signoff_libs,typ_1p20V_25C)
POWER_NETLIST := $(POWER_DIR)/gate/kingpost.v
POWER_SPEF := $(POWER_RESULTS)/6_final.spef
POWER_RATIOS := python3 scripts/power_ratios.py
POWER_MEMORY := python3 scripts/memory_access.py
POWER_RUNS := workload partial idle
POWER_LANES := $(shell sed -n 's/^ *localparam int NUM_LANES = \([0-9]*\);.*/\1/p' rtl/kp_pkg.sv)

# Window activity by pin, from the two gate-level runs of each test.
power_activity = $(POWER_RATIOS) activity --netlist $(POWER_NETLIST) $(addprefix --liberty ,$(POWER_LIBS)) \
    --period $(POWER_PERIOD) --rtl-log $(POWER_DIR)/rtl/$(1).log --start $(POWER_DIR)/gate/$(1).start.saif \
    --start-log $(POWER_DIR)/gate/$(1).start.log --end $(POWER_DIR)/gate/$(1).end.saif \
    --end-log $(POWER_DIR)/gate/$(1).end.log

$(POWER_DIR)/%.window.saif: $(POWER_DIR)/gate/%.start.saif $(POWER_DIR)/gate/%.end.saif scripts/power_ratios.py
	$(call power_activity,$*) --out $@ > $(POWER_DIR)/$*.window.log || (cat $(POWER_DIR)/$*.window.log; false)
	@cat $(POWER_DIR)/$*.window.log

# Memory reads and writes over the window, from the clock edges counted in both gate-level runs, against
# the slot schedule of the bench's case. The workload and partial windows span whole slots, the idle
# window follows its case.
power_case = $(if $(filter workload,$(1)),full,$(1))
memory_count = $(POWER_MEMORY) count --netlist $(POWER_NETLIST) $(addprefix --liberty ,$(POWER_LIBS)) \
    --period $(POWER_PERIOD) --rtl-log $(POWER_DIR)/rtl/$(1).log --log $(2).start.log --log $(2).end.log \
    --case tests/cases/$(call power_case,$(1)) --lanes $(POWER_LANES) --window $(if $(filter idle,$(1)),after,slots)

$(POWER_DIR)/%.memory.json: $(POWER_DIR)/gate/%.start.saif $(POWER_DIR)/gate/%.end.saif scripts/memory_access.py
	$(call memory_count,$*,$(POWER_DIR)/gate/$*) --out $@.tmp > $(POWER_DIR)/$*.memory.log \
	    || (cat $(POWER_DIR)/$*.memory.log; false)
	@mv $@.tmp $@
	@cat $(POWER_DIR)/$*.memory.log

# Instance power at the typical corner, with the routed parasitics. The second report leaves out the
# memories' clock-pin energy, which the counted edges replace.
power_report = KINGPOST_MODE=func KINGPOST_PERIOD=$(POWER_PERIOD) POWER_LIBS="$(or $(3),$(POWER_LIBS))" \
    POWER_NETLIST=$(POWER_NETLIST) POWER_SDC=$(OWN_SDC) POWER_SPEF=$(POWER_SPEF) POWER_SAIF=$(1) POWER_OUT=$(2) \
    sta -no_init -exit scripts/power_report.tcl

$(POWER_DIR)/%.power.json: $(POWER_DIR)/%.window.saif scripts/power_report.tcl $(OWN_SDC) $(POWER_SPEF)
	$(call power_report,$<,$@.tmp) > $(POWER_DIR)/$*.power.log 2>&1 || (grep -v "^Warning" $(POWER_DIR)/$*.power.log | tail; false)
	@mv $@.tmp $@
	@grep -E "^(saif|unannotated|Total) " $(POWER_DIR)/$*.power.log

$(POWER_DIR)/unclocked/libraries.txt: $(POWER_NETLIST) scripts/memory_access.py
	@mkdir -p $(dir $@)
	$(POWER_MEMORY) liberty --netlist $(POWER_NETLIST) $(addprefix --liberty ,$(POWER_LIBS)) --folder $(dir $@) \
	    > $(dir $@)liberty.log || (cat $(dir $@)liberty.log; false)

$(POWER_DIR)/%.unclocked.json: $(POWER_DIR)/%.window.saif $(POWER_DIR)/unclocked/libraries.txt scripts/power_report.tcl \
                               $(OWN_SDC) $(POWER_SPEF)
	$(call power_report,$<,$@.tmp,$$(cat $(POWER_DIR)/unclocked/libraries.txt)) > $(POWER_DIR)/$*.unclocked.log 2>&1 \
	    || (grep -v "^Warning" $(POWER_DIR)/$*.unclocked.log | tail; false)
	@mv $@.tmp $@

# Each load point is the timer's report, the same without the memory clock energy, and the memory counts.
power_run = --$(1) $(2).power.json --$(1)-log $(2).power.log --$(1)-unclocked $(2).unclocked.json \
    --$(1)-memory $(2).memory.json
power_ratios = $(POWER_RATIOS) report --netlist $(POWER_NETLIST) $(addprefix --liberty ,$(POWER_LIBS)) \
    --period $(POWER_PERIOD) $(call power_run,full,$(1)) $(call power_run,partial,$(2)) $(call power_run,idle,$(3))
power_inputs = $(foreach run,$(1),$(addprefix $(POWER_DIR)/$(run),.power.json .unclocked.json .memory.json))

# POWER_GLITCH names a glitch-share file, whose busy windows then raise the standard cells' power.
POWER_GLITCH ?=

power: $(call power_inputs,$(POWER_RUNS))
	$(call power_ratios,$(POWER_DIR)/workload,$(POWER_DIR)/partial,$(POWER_DIR)/idle) $(if $(POWER_GLITCH),--glitch $(POWER_GLITCH)) \
	    --thru-list $(POWER_DIR)/thru_cells.txt --json $(POWER_DIR)/power.json > $(POWER_DIR)/power.txt \
	    || (cat $(POWER_DIR)/power.txt; false)
	@cat $(POWER_DIR)/power.txt

# Three bad inputs: the idle run's activity taken as full load, and the idle run with every clock gate
# forced open, which must each miss a ratio, and the idle runs taken at the 115 MHz grade's period, which the
# activity step must refuse. The last --period is the one that counts.
$(POWER_DIR)/idle_open.window.saif: $(POWER_DIR)/gate/idle.start.saif $(POWER_DIR)/gate/idle.end.saif scripts/power_ratios.py
	$(call power_activity,idle) --force-gates-open --out $@ > $(POWER_DIR)/idle_open.window.log \
	    || (cat $(POWER_DIR)/idle_open.window.log; false)
	@cat $(POWER_DIR)/idle_open.window.log

# The memory clocks run free of the clock gates, so forcing the gates open leaves the memory counts alone.
$(POWER_DIR)/idle_open.memory.json: $(POWER_DIR)/idle.memory.json
	cp $< $@

# Then the memory counts: a replica memory that shows no access where the schedule reads it, its counts
# missing from the runs, and two reads more than the schedule gives. Last, a glitch-share file that is
# missing and one without the mean busy window's total.
POWER_BAD := $(POWER_DIR)/bad
memory_bad = awk '$$1 == "MEMORY" && $$2 == "$(1)" { $(2) } 1' $(POWER_DIR)/gate/workload.$(3).log > $(POWER_BAD)/$(4).$(3).log
memory_quiet = r = 0; f = 0; for (i = 6; i <= 13; i++) r += $$i; for (i = 15; i <= 22; i++) f += $$i; \
    $$0 = $$1 " " $$2 " unknown 0 rise " r " 0 0 0 0 0 0 0 fall " f " 0 0 0 0 0 0 0"

power-bad: $(call power_inputs,$(POWER_RUNS) idle_open)
	$(call power_ratios,$(POWER_DIR)/idle,$(POWER_DIR)/partial,$(POWER_DIR)/idle) > $(POWER_DIR)/bad_idle_as_full.log || true
	cat $(POWER_DIR)/bad_idle_as_full.log
	@grep -q "^idle cells / full cells: 100.0% (limit 15%) MISSED" $(POWER_DIR)/bad_idle_as_full.log
	@grep -q "^POWER RATIOS FAIL" $(POWER_DIR)/bad_idle_as_full.log
	$(call power_ratios,$(POWER_DIR)/workload,$(POWER_DIR)/partial,$(POWER_DIR)/idle_open) > $(POWER_DIR)/bad_gates_open.log || true
	cat $(POWER_DIR)/bad_gates_open.log
	@grep -q "^idle cells / full cells: .* MISSED" $(POWER_DIR)/bad_gates_open.log
	@grep -q "^POWER RATIOS FAIL" $(POWER_DIR)/bad_gates_open.log
	$(call power_activity,idle) --period 8.695 --out $(POWER_DIR)/bad_period.saif > $(POWER_DIR)/bad_period.log || true
	cat $(POWER_DIR)/bad_period.log
	@grep -q "^error: .*: the run's clock period is .* ns, not 8.695 ns" $(POWER_DIR)/bad_period.log
	@grep -q "^POWER RATIOS FAIL" $(POWER_DIR)/bad_period.log
	@mkdir -p $(POWER_BAD)
	for edge in start end; do $(call memory_bad,u_rep2.u_mem,$(memory_quiet),$$edge,quiet); done
	$(call memory_count,workload,$(POWER_BAD)/quiet) --out $(POWER_BAD)/quiet.json > $(POWER_DIR)/bad_memory_quiet.log || true
	cat $(POWER_DIR)/bad_memory_quiet.log
	@grep -q "^error: u_rep2.u_mem: no access in the window, where the schedule reads it [1-9][0-9]* times" \
	    $(POWER_DIR)/bad_memory_quiet.log
	@grep -q "^POWER RATIOS FAIL" $(POWER_DIR)/bad_memory_quiet.log
	for edge in start end; do $(call memory_bad,u_rep2.u_mem,next,$$edge,missing); done
	$(call memory_count,workload,$(POWER_BAD)/missing) --out $(POWER_BAD)/missing.json > $(POWER_DIR)/bad_memory_missing.log || true
	cat $(POWER_DIR)/bad_memory_missing.log
	@grep -q "^error: .*: no counts for memory u_rep2.u_mem" $(POWER_DIR)/bad_memory_missing.log
	@grep -q "^POWER RATIOS FAIL" $(POWER_DIR)/bad_memory_missing.log
	for edge in start end; do $(call memory_bad,u_rep1.u_mem,$$6 -= 2; $$11 += 2,$$edge,extra); done
	$(call memory_count,workload,$(POWER_BAD)/extra) --out $(POWER_BAD)/extra.json > $(POWER_DIR)/bad_memory_extra.log || true
	cat $(POWER_DIR)/bad_memory_extra.log
	@grep -q "^error: u_rep1.u_mem: [0-9]* reads in the window, the schedule gives [0-9]*" $(POWER_DIR)/bad_memory_extra.log
	@grep -q "^POWER RATIOS FAIL" $(POWER_DIR)/bad_memory_extra.log
	$(call power_ratios,$(POWER_DIR)/workload,$(POWER_DIR)/partial,$(POWER_DIR)/idle) --glitch $(POWER_BAD)/missing.tsv > $(POWER_DIR)/bad_glitch_missing.log || true
	cat $(POWER_DIR)/bad_glitch_missing.log
	@grep -q "^error: .*/missing.tsv: no glitch-share file" $(POWER_DIR)/bad_glitch_missing.log
	@grep -q "^POWER RATIOS FAIL" $(POWER_DIR)/bad_glitch_missing.log
	$(call power_ratios,$(POWER_DIR)/workload,$(POWER_DIR)/partial,$(POWER_DIR)/idle) --glitch tests/cases/glitch_share_bad.tsv \
	    > $(POWER_DIR)/bad_glitch_malformed.log || true
	cat $(POWER_DIR)/bad_glitch_malformed.log
	@grep -q "^error: tests/cases/glitch_share_bad.tsv: no total for the window mean_busy" $(POWER_DIR)/bad_glitch_malformed.log
	@grep -q "^POWER RATIOS FAIL" $(POWER_DIR)/bad_glitch_malformed.log
	@echo "power-bad: all eight bad inputs fail, as expected"

# CLOCK TREE
# The skew bound comes from the memory read path at the slow corner (see the verification note).
CLOCK_SKEW_BOUND := 0.5
# The plan's memory clocks lead their registers by 0.5 ns (512x64) and 0.3 ns (256x32); one ahead by more
# than this takes more of the input side's cycle than the plan allows for.
CLOCK_LEAD_BOUND := 1.0
CLOCK_CORNERS := slow typ fast
CLOCK_LIBS_slow := $(call signoff_libs,slow_1p08V_125C)
CLOCK_LIBS_typ := $(call signoff_libs,typ_1p20V_25C)
CLOCK_LIBS_fast := $(call signoff_libs,fast_1p32V_m40C)

clock_report = KINGPOST_MODE=func CLOCK_LIBS="$(CLOCK_LIBS_$(1))" CLOCK_NETLIST=$(POWER_NETLIST) CLOCK_SDC=$(OWN_SDC) \
    CLOCK_SPEF=$(POWER_SPEF) CLOCK_CORNER=$(1) CLOCK_SKEW_BOUND=$(CLOCK_SKEW_BOUND) CLOCK_LEAD_BOUND=$(CLOCK_LEAD_BOUND) CLOCK_EDIT=$(2) \
    sta -no_init -exit scripts/clock_tree_report.tcl

# A report passes only with its PASS line, so that a crash of the tool fails too.
$(POWER_DIR)/clock_%.txt: $(POWER_NETLIST) $(POWER_SPEF) $(OWN_SDC) scripts/clock_tree_report.tcl FORCE_OWN
	@mkdir -p $(POWER_DIR)
	$(call clock_report,$*) > $(POWER_DIR)/clock_$*.log 2>&1 || true
	grep -v "^Warning" $(POWER_DIR)/clock_$*.log | grep -E "^$*:|^error|CLOCK TREE" > $@ || true
	@cat $@
	@grep -q "^CLOCK TREE PASS" $@

clock-tree: $(addprefix $(POWER_DIR)/clock_,$(addsuffix .txt,$(CLOCK_CORNERS)))

clock-tree-bad: $(POWER_NETLIST) tests/cases/clock_tree_bad.tcl tests/cases/clock_tree_spare_bad.tcl
	$(call clock_report,slow,tests/cases/clock_tree_bad.tcl) > $(POWER_DIR)/clock_bad.log 2>&1 || true
	grep -v "^Warning" $(POWER_DIR)/clock_bad.log | grep -E "^slow:|^error|CLOCK TREE"
	@grep -q "^error: slow: u_rep0.u_mem clock leads its input registers by -.* ns, outside" $(POWER_DIR)/clock_bad.log
	@grep -q "^CLOCK TREE FAIL" $(POWER_DIR)/clock_bad.log
	$(call clock_report,slow,tests/cases/clock_tree_spare_bad.tcl) > $(POWER_DIR)/clock_spare_bad.log 2>&1 || true
	grep -v "^Warning" $(POWER_DIR)/clock_spare_bad.log | grep -E "^error|CLOCK TREE"
	@grep -q "^error: spare flop pin spare_06_04_flop/CLK has a clock arrival" $(POWER_DIR)/clock_spare_bad.log
	@grep -q "^CLOCK TREE FAIL" $(POWER_DIR)/clock_spare_bad.log
	@echo "clock-tree-bad: the report fails on the detoured memory clock and on the clocked spare flop, as expected"

# CLOCK SLEW
# Every pin of the clock network against the constraints' clock-path limit, at each corner and mode,
# on the whole sign-off run's own extraction. The timing tools do not flag that limit.
SLEW_PARASITICS ?= build/signoff/full/parasitics
SLEW_MODES := func shift
SLEW_SPEF_slow := $(SLEW_PARASITICS)/slow_1p08V_125C.spef
SLEW_SPEF_typ := $(SLEW_PARASITICS)/typ_1p20V_25C.spef
SLEW_SPEF_fast := $(SLEW_PARASITICS)/fast_1p32V_m40C.spef
SLEW_RUNS := $(foreach corner,$(CLOCK_CORNERS),$(addprefix $(corner)_,$(SLEW_MODES)))

clock_slew = KINGPOST_MODE=$(2) CLOCK_LIBS="$(CLOCK_LIBS_$(1))" CLOCK_NETLIST=$(POWER_NETLIST) CLOCK_SDC=$(or $(4),$(OWN_SDC)) \
    CLOCK_SPEF=$(SLEW_SPEF_$(1)) CLOCK_CORNER=$(1) CLOCK_EDIT=$(3) sta -no_init -exit scripts/clock_slew_report.tcl

# The stem is CORNER_MODE. A missing SPEF stops the tool before the PASS line, so it fails too.
$(POWER_DIR)/slew_%.txt: $(POWER_NETLIST) $(OWN_SDC) scripts/clock_slew_report.tcl FORCE_OWN
	@mkdir -p $(POWER_DIR)
	$(call clock_slew,$(firstword $(subst _, ,$*)),$(lastword $(subst _, ,$*))) > $(POWER_DIR)/slew_$*.log 2>&1 || true
	grep -v "^Warning" $(POWER_DIR)/slew_$*.log | grep -E "^(slow|typ|fast) |^Error|^error|CLOCK SLEW" > $@ || true
	@cat $@
	@grep -q "^CLOCK SLEW PASS" $@

clock-slew: $(addprefix $(POWER_DIR)/slew_,$(addsuffix .txt,$(SLEW_RUNS)))

# Three bad inputs at the slow corner: the first tree cell cut down to the weakest of its kind, the
# detoured memory clock of clock-tree-bad, whose new nets have no parasitics, and the constraints
# without the clock-path limit.
clock_slew_bad = $(call clock_slew,slow,func,$(2),$(3)) > $(POWER_DIR)/slew_bad_$(1).log 2>&1 || true; \
    grep -v "^Warning" $(POWER_DIR)/slew_bad_$(1).log | grep -E "^slow |^Error|^error|CLOCK SLEW"

clock-slew-bad: $(POWER_NETLIST) $(OWN_SDC) scripts/clock_slew_report.tcl tests/cases/clock_slew_bad.tcl tests/cases/clock_tree_bad.tcl
	@mkdir -p $(POWER_DIR)
	$(call clock_slew_bad,weak,tests/cases/clock_slew_bad.tcl)
	@grep -q "^error: slow func: .* over the limit of " $(POWER_DIR)/slew_bad_weak.log
	@grep -q "^CLOCK SLEW FAIL" $(POWER_DIR)/slew_bad_weak.log
	$(call clock_slew_bad,detour,tests/cases/clock_tree_bad.tcl)
	@grep -q "^error: slow func: .* clock nets without parasitics" $(POWER_DIR)/slew_bad_detour.log
	@grep -q "^CLOCK SLEW FAIL" $(POWER_DIR)/slew_bad_detour.log
	@grep -q -- "-clock_path" $(OWN_SDC)
	sed '/-clock_path/d' $(OWN_SDC) > $(POWER_DIR)/slew_no_limit.sdc
	$(call clock_slew_bad,no_limit,,$(POWER_DIR)/slew_no_limit.sdc)
	@grep -q "^error: slow func: the constraints set no clock-path transition limit" $(POWER_DIR)/slew_bad_no_limit.log
	@grep -q "^CLOCK SLEW FAIL" $(POWER_DIR)/slew_bad_no_limit.log
	@echo "clock-slew-bad: the check fails on all three bad inputs, as expected"

# RESET TREE
# The internal reset's tree on the final netlist, with the sign-off run's extraction for each corner:
# its levels, recovery and removal, insertion delay and spread, in both modes. A report passes only
# with its PASS line.
RESET_DIR ?= build/reset
RESET_NETLIST ?= $(POWER_RESULTS)/6_final.v
RESET_SPEF_DIR ?= build/signoff/full/parasitics
RESET_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
RESET_MODES := func shift
RESET_LIBS_slow_1p08V_125C := $(CLOCK_LIBS_slow)
RESET_LIBS_typ_1p20V_25C := $(CLOCK_LIBS_typ)
RESET_LIBS_fast_1p32V_m40C := $(CLOCK_LIBS_fast)

reset_report = KINGPOST_MODE=$(2) RESET_CORNER=$(1) RESET_LIBS="$(RESET_LIBS_$(1))" RESET_NETLIST=$(RESET_NETLIST) \
    RESET_SDC=$(OWN_SDC) RESET_SPEF=$(RESET_SPEF_DIR)/$(1).spef RESET_EDIT=$(3) sta -no_init -exit scripts/reset_tree_report.tcl

$(RESET_DIR)/%.txt: $(RESET_NETLIST) $(OWN_SDC) scripts/reset_tree_report.tcl FORCE_OWN
	@mkdir -p $(RESET_DIR)
	$(call reset_report,$(basename $*),$(subst .,,$(suffix $*))) > $(RESET_DIR)/$*.log 2>&1 || true
	grep -E "^$(basename $*) |^error|RESET TREE" $(RESET_DIR)/$*.log > $@ || true
	@cat $@
	@grep -q "^RESET TREE PASS" $@

reset-tree: $(foreach corner,$(RESET_CORNERS),$(foreach mode,$(RESET_MODES),$(RESET_DIR)/$(corner).$(mode).txt))

reset-tree-bad: $(RESET_NETLIST) tests/cases/reset_tree_bad.tcl
	@mkdir -p $(RESET_DIR)
	$(call reset_report,slow_1p08V_125C,func,tests/cases/reset_tree_bad.tcl) > $(RESET_DIR)/reset_bad.log 2>&1 || true
	grep -E "^slow_1p08V_125C |^error|RESET TREE" $(RESET_DIR)/reset_bad.log
	@grep -q "^error: sinks lie behind .* buffers, not one number of levels" $(RESET_DIR)/reset_bad.log
	@grep -q "^RESET TREE FAIL" $(RESET_DIR)/reset_bad.log
	@echo "reset-tree-bad: the report fails on the chained clear pin, as expected"

# UTILIZATION
UTILIZATION_PLAN := $(or $(PLAN_DIR),build/flow/floorplan)/floorplan.json
utilization_check = python3 scripts/utilization.py --final-def $(1) --floorplan-def $(2) --plan $(3) $(addprefix --lef ,$(OWN_LEFS))

utilization: $(POWER_RESULTS)/6_final.def $(POWER_DIR)/views/2_floorplan.def $(UTILIZATION_PLAN) scripts/utilization.py
	$(call utilization_check,$(POWER_RESULTS)/6_final.def,$(POWER_DIR)/views/2_floorplan.def,$(UTILIZATION_PLAN)) \
	    > $(POWER_DIR)/utilization.txt || (cat $(POWER_DIR)/utilization.txt; false)
	@cat $(POWER_DIR)/utilization.txt

# The bad outline is two rows taller than the plan's, with the macros alone on it.
utilization-bad: tests/cases/utilization_bad.def $(UTILIZATION_PLAN) scripts/utilization.py
	$(call utilization_check,tests/cases/utilization_bad.def,tests/cases/utilization_bad.def,$(UTILIZATION_PLAN)) > $(POWER_DIR)/utilization_bad.log || true
	cat $(POWER_DIR)/utilization_bad.log
	@grep -q "^error: final: die .* differs from the floorplan generator's" $(POWER_DIR)/utilization_bad.log
	@grep -q "^error: utilization at the floorplan .* outside 54% +- 1 point" $(POWER_DIR)/utilization_bad.log
	@grep -q "^UTILIZATION FAIL" $(POWER_DIR)/utilization_bad.log
	@echo "utilization-bad: the check fails on the bad outline, as expected"

# MARGIN TO THE KIT'S VIEWS
# Worst setup at the slow corner in functional mode on the final netlist, with the sign-off run's extraction and
# period, once with the sign-off's cell views and once with the kit's own (revision 0.1.4), for the release
# record. The first session must repeat the sign-off's figure. The bad input takes the typical corner's views
# for the sign-off's, which that comparison must catch.
KIT_VIEW_RUN ?= $(patsubst %/,%,$(dir $(SLEW_PARASITICS)))
KIT_VIEW_DIR ?= $(POWER_DIR)/kit-views
kit_view_setup = python3 scripts/kit_view_setup.py --report $(KIT_VIEW_RUN)/report.json --netlist $(POWER_RESULTS)/6_final.v \
    --sdc $(OWN_SDC) --spef $(SLEW_SPEF_slow) --script scripts/worst_setup.tcl --signoff-libs $(1) \
    --kit-libs $(call kit_libs,slow_1p08V_125C) --out $(2)

.PHONY: kit-view-setup kit-view-setup-bad
kit-view-setup: scripts/kit_view_setup.py scripts/worst_setup.tcl
	@mkdir -p $(KIT_VIEW_DIR)
	$(call kit_view_setup,$(call signoff_libs,slow_1p08V_125C),$(KIT_VIEW_DIR)) | tee $(KIT_VIEW_DIR).txt

kit-view-setup-bad: scripts/kit_view_setup.py scripts/worst_setup.tcl
	@mkdir -p $(KIT_VIEW_DIR)-bad
	$(call kit_view_setup,$(call signoff_libs,typ_1p20V_25C),$(KIT_VIEW_DIR)-bad) > $(KIT_VIEW_DIR)-bad.log || true
	cat $(KIT_VIEW_DIR)-bad.log
	@grep -q "^error: the session with the sign-off's views gives .* against sign-off's" $(KIT_VIEW_DIR)-bad.log
	@grep -q "^KIT VIEW SETUP FAIL" $(KIT_VIEW_DIR)-bad.log
	$(call kit_view_setup,$(call signoff_libs,slow_1p08V_125C),$(KIT_VIEW_DIR)-bad) --min-slack 2.0 \
	    > $(KIT_VIEW_DIR)-bad-bar.log || true
	cat $(KIT_VIEW_DIR)-bad-bar.log
	@grep -q "^error: the kit's views give .* ns of setup, under +2.000 ns" $(KIT_VIEW_DIR)-bad-bar.log
	@grep -q "^KIT VIEW SETUP FAIL" $(KIT_VIEW_DIR)-bad-bar.log
	@echo "kit-view-setup-bad: the report fails on the typical corner's views and on a bar of 2 ns, as expected"

.PHONY: FORCE_OWN
FORCE_OWN:

own-checks: power clock-tree clock-slew reset-tree utilization gating-check kit-view-setup decap-check
own-checks-bad: power-bad clock-tree-bad clock-slew-bad reset-tree-bad utilization-bad gating-check-bad kit-view-setup-bad \
    decap-check-bad

# CLOCK GATING
# The simulator runs the RTL and looks inside the block: every unit clock must be still and every
# memory disabled while the block is idle. Each bad input applies one fault that only power sees
# to a copy of the RTL, and the check must fail with the given message.
ifndef checks_run
include tools/checks.mk
endif

GATING_DIR ?= build/gating
GATING_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

.PHONY: gating-check gating-check-bad

gating-check: $(GATING_RTL) tb/kp_gating_tb.sv
	$(call checks_files,$(GATING_DIR)/rtl,$^)
	$(call checks_run,$(GATING_DIR)/rtl,kp_gating_tb) || (grep -v -i warning $(GATING_DIR)/rtl/sim.log | tail -20; false)
	@grep -q "^GATING PASS" $(GATING_DIR)/rtl/sim.log || (tail -20 $(GATING_DIR)/rtl/sim.log; echo "gating-check: no GATING PASS line"; false)
	@grep "^gating:" $(GATING_DIR)/rtl/sim.log

# Fault $(1) from tests/cases/gating_$(1).patch, which must fail with message $(2).
define gating_bad
	@rm -rf $(GATING_DIR)/bad_$(1)
	@mkdir -p $(GATING_DIR)/bad_$(1)/rtl
	cp $(GATING_RTL) $(GATING_DIR)/bad_$(1)/rtl/
	patch -s -p1 -d $(GATING_DIR)/bad_$(1) < tests/cases/gating_$(1).patch
	$(call checks_files,$(GATING_DIR)/bad_$(1),$(addprefix $(GATING_DIR)/bad_$(1)/,$(GATING_RTL)) tb/kp_gating_tb.sv)
	@if $(call checks_run,$(GATING_DIR)/bad_$(1),kp_gating_tb); then echo "gating-check-bad: the check passed with $(1)"; false; fi
	@grep -q "$(2)" $(GATING_DIR)/bad_$(1)/sim.log || (tail -20 $(GATING_DIR)/bad_$(1)/sim.log; echo "gating-check-bad: the failure is not '$(2)'"; false)
	@grep -m 3 "GATING FAIL" $(GATING_DIR)/bad_$(1)/sim.log
endef

gating-check-bad: $(GATING_RTL) tb/kp_gating_tb.sv tests/cases/gating_open_gate.patch tests/cases/gating_tap_enable.patch
	$(call gating_bad,open_gate,GATING FAIL idle: clock of u_chipgen_gate ran on)
	$(call gating_bad,tap_enable,GATING FAIL idle: A_MEN of u_taps high in)
	@echo "gating-check-bad: both faulty copies fail, as expected"
