SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

KP_ROOT := $(abspath .)
BUILD ?= build/flow
THREADS ?= 8
SIGNOFF_ARGS ?=
STAGE ?= 3_3_place_gp

export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow

include tools/tools.mk

# SOURCES
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
STD_LIB := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
STD_LEF := $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
TECH_LEF := $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef
MACRO_LEFS := $(KIT)/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
              $(KIT)/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
SDC := constraints/kingpost.sdc

# BUILD FOLDERS
SYNTH_DIR := $(BUILD)/synth
PLAN_DIR := $(BUILD)/floorplan
STAMPS := $(BUILD)/stamps
VIEWS := $(BUILD)/views
RESULTS := $(BUILD)/results/ihp-sg13g2/kingpost/base
NETLIST := $(SYNTH_DIR)/kingpost.v

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(KP_ROOT)/flow/config.mk \
       WORK_HOME=$(abspath $(BUILD)) KP_ROOT=$(KP_ROOT) KP_NETLIST=$(abspath $(NETLIST)) \
       KP_FLOORPLAN=$(abspath $(PLAN_DIR)) NUM_CORES=$(THREADS) $(ORFS_TOOL_VARS)

# A stamp holds the checksums of its inputs and is rewritten only when they change,
# so that a stage reruns when the content of its inputs changes, not their dates.
define stamp
	@mkdir -p $(dir $@)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $(notdir $(basename $@)) changed"; fi
endef

.PHONY: all synth plan floorplan place dplace cts grt route eco eco-bound-bad final gds signoff signoff-own signoff-timing views early check check-bad check-spares-bad port-buffers-check flops flops-bad eq timing picture ci ci-flow ci-checks signoff-function clean FORCE
all: place

# SYNTHESIS
$(STAMPS)/synth.in: $(RTL_FILES) tools/synth.tcl $(SDC) FORCE
	@test -n "$(RTL_FILES)" || (echo "no RTL files: design.json is missing or lists none"; false)
	$(stamp)

$(NETLIST): $(STAMPS)/synth.in
	@mkdir -p $(SYNTH_DIR)
	$(call run_synthesis,$(SYNTH_DIR),$(RTL_FILES))

synth: $(NETLIST)

# FLOORPLAN
$(STAMPS)/plan.in: $(NETLIST) flow/floorplan.py FORCE
	$(stamp)

$(PLAN_DIR)/floorplan.mk: $(STAMPS)/plan.in
	python3 flow/floorplan.py --netlist $(NETLIST) --liberty $(STD_LIB) $(addprefix --lef ,$(MACRO_LEFS)) --out $(PLAN_DIR)

plan: $(PLAN_DIR)/floorplan.mk

$(PLAN_DIR)/macros.tcl $(PLAN_DIR)/pins.tcl $(PLAN_DIR)/regions.tcl: $(PLAN_DIR)/floorplan.mk

$(STAMPS)/floorplan.in: $(NETLIST) $(PLAN_DIR)/floorplan.mk $(PLAN_DIR)/macros.tcl $(PLAN_DIR)/pins.tcl \
                        $(PLAN_DIR)/regions.tcl $(SDC) flow/config.mk flow/post_floorplan.tcl flow/scan_swap.tcl \
                        flow/tapcell.tcl flow/pdn.tcl flow/post_pdn.tcl flow/make_tracks.tcl FORCE
	$(stamp)

$(RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan.in
	@mkdir -p $(RESULTS)
	cp $(NETLIST) $(RESULTS)/1_2_yosys.v
	cp $(SDC) $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth do-floorplan

floorplan: $(RESULTS)/2_floorplan.odb

# PLACEMENT
$(STAMPS)/place.in: $(RESULTS)/2_floorplan.odb $(SDC) flow/config.mk flow/post_global_place.tcl flow/scan_stitch.tcl \
                    flow/port_buffers.tcl flow/spare_cells.tcl FORCE
	$(stamp)

$(RESULTS)/3_3_place_gp.odb: $(STAMPS)/place.in
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

place: $(RESULTS)/3_3_place_gp.odb

$(STAMPS)/dplace.in: $(RESULTS)/3_3_place_gp.odb $(SDC) flow/config.mk flow/reset_tree.tcl FORCE
	$(stamp)

$(RESULTS)/3_place.odb: $(STAMPS)/dplace.in
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

dplace: $(RESULTS)/3_place.odb

# CLOCK TREE
$(STAMPS)/cts.in: $(RESULTS)/3_place.odb $(SDC) flow/config.mk flow/post_cts.tcl flow/memory_clocks.tcl \
                  flow/clock_slew_repair.tcl flow/clock_slew_lib.tcl flow/clock_rail_ends.tcl FORCE
	$(stamp)

$(RESULTS)/4_cts.odb: $(STAMPS)/cts.in
	$(ORFS) do-4_1_cts do-4_cts

cts: $(RESULTS)/4_cts.odb

# ROUTING
$(STAMPS)/grt.in: $(RESULTS)/4_cts.odb flow/config.mk flow/pre_global_route.tcl flow/clock_ndr.tcl FORCE
	$(stamp)

$(RESULTS)/5_1_grt.odb: $(STAMPS)/grt.in
	$(ORFS) do-5_1_grt

grt: $(RESULTS)/5_1_grt.odb

$(STAMPS)/route.in: $(RESULTS)/5_1_grt.odb flow/config.mk flow/pre_detail_route.tcl flow/decap_place.tcl \
                   flow/decap_map.tsv FORCE
	$(stamp)

$(RESULTS)/5_route.odb: $(STAMPS)/route.in
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

route: $(RESULTS)/5_route.odb

# ECO
# Repairs the last hold and setup misses on the extracted routed block, and writes the database that
# the final views come from.
$(STAMPS)/eco.in: $(RESULTS)/5_route.odb $(SDC) flow/config.mk flow/eco.tcl flow/coupling_factor.tcl \
                 flow/noise_eco.tcl flow/noise_nets.tsv \
                 tools/eco_repair.tcl tools/eco_clock_slew.tcl flow/clock_slew_lib.tcl FORCE
	$(stamp)

$(RESULTS)/6_1_fill.odb: $(STAMPS)/eco.in
	$(ORFS) do-6_1_fill do-6_1_fill.sdc

eco: $(RESULTS)/6_1_fill.odb

# The ECO's hold pass must time the fast corner with the couplings at factor 0. The bad input reads them
# at factor 1 on the ECO's own database, which the guard must refuse.
eco-bound-bad: $(RESULTS)/6_1_fill.odb flow/coupling_factor.tcl tests/cases/eco_bound_bad.tcl
	$(ORFS) run RUN_SCRIPT=$(KP_ROOT)/tests/cases/eco_bound_bad.tcl RUN_LOG_NAME_STEM=eco_bound_bad \
	    > $(BUILD)/eco_bound_bad.log 2>&1 || true
	@grep "^ECO BOUND" $(BUILD)/eco_bound_bad.log
	@grep -q "^ECO BOUND FAIL: the fast corner keeps its couplings" $(BUILD)/eco_bound_bad.log
	@echo "eco-bound-bad: the guard refuses the couplings read at factor 1, as expected"

# FINAL VIEWS
# The final step writes the database, the DEF for sign-off and the netlist without fill cells, with the diodes.
$(STAMPS)/final.in: $(RESULTS)/6_1_fill.odb flow/config.mk flow/post_final_report.tcl FORCE
	$(stamp)

$(RESULTS)/6_final.def: $(STAMPS)/final.in
	$(ORFS) do-6_final.sdc do-6_report

final: $(RESULTS)/6_final.def

$(RESULTS)/6_final.gds: $(RESULTS)/6_final.def
	$(ORFS) do-gds

gds: $(RESULTS)/6_final.gds

# SIGN-OFF
# One whole run at a time, on the final DEF and GDS; the timing run is the quick look between layouts.
# The project's own checks and the hand-off views run even when the command fails. Each step appends its
# result to OWN_STATUS, and scripts/own_gate.py gives the verdict over them: a step that failed passes only
# where signoff/pending holds a row with its name, a bar left open with its reason. The sign-off command's own
# verdict is never gated: make fails unless it exits 0.
# The 115 MHz grade's sign-off of the same layout goes beside the own checks, which are no sign-off.
OWN_STATUS := build/signoff/own_status.tsv
OWN_STEPS := signoff-115 flops sim-checks charge charge-bad glitch glitch-bad drop drop-bad drop-profile em em-bad \
             derate derate-bad droop-timing droop-timing-bad droop-crosstalk own-checks own-checks-bad \
             port-buffers-check crosstalk crosstalk-bad reset-clear reset-clear-bad noise noise-bad handoff handoff-check handoff-check-bad
# $(1) step, $(2) make arguments: runs them and records the step's result
own_step = mkdir -p $(dir $(OWN_STATUS)); if $(MAKE) -k $(2); then result=PASS; else result=FAIL; status=1; fi; \
    printf '%s\t%s\n' $(1) $$result >> $(OWN_STATUS)

signoff: $(RESULTS)/6_final.gds
	rm -f $(OWN_STATUS); mkdir -p $(dir $(OWN_STATUS)); \
	status=0; signoff run signoff/kingpost_140.toml --out build/signoff/full $(SIGNOFF_ARGS) || status=$$?; \
	$(MAKE) -k -j2 signoff-own signoff-115-crosstalk || true; \
	$(call own_step,droop-crosstalk,droop-crosstalk); $(call own_step,droop-timing-bad,droop-timing-bad); \
	$(call own_step,handoff,handoff); $(call own_step,handoff-check,handoff-check); \
	$(call own_step,handoff-check-bad,handoff-check-bad); \
	$(MAKE) own-gate-bad || status=1; \
	python3 scripts/own_gate.py --status $(OWN_STATUS) --pending signoff/pending --expect $(OWN_STEPS) \
	    | tee build/signoff/own_gate.txt || status=1; \
	exit $$status

.PHONY: signoff-115 signoff-115-run signoff-115-crosstalk signoff-crosstalk grade-design-check grade-design-check-bad own-gate-bad
signoff-115:
	status=0; $(call own_step,signoff-115,grade-design-check grade-design-check-bad signoff-115-run); exit $$status

signoff-115-run:
	signoff run signoff/kingpost.toml --out build/signoff/full115 $(SIGNOFF_ARGS)

# The crosstalk delay check compares its factor-1 replay with both grades' sign-off runs, so it follows the
# 115 MHz run; the droop with the crosstalk bound follows both chains.
signoff-115-crosstalk:
	status=0; $(MAKE) signoff-115 || status=1; $(MAKE) signoff-crosstalk || status=1; exit $$status

# The 115 MHz grade's design file is the design's with the grade's clock.
GRADE_PERIOD := 8.695
grade-design-check:
	python3 scripts/grade_design_check.py --design design.json --grade signoff/design_115.json --period $(GRADE_PERIOD)

grade-design-check-bad:
	@mkdir -p build/checks
	python3 -c 'import json; d = json.load(open("signoff/design_115.json")); d["files"] = d["files"][:-1]; \
	    json.dump(d, open("build/checks/design_115_bad.json", "w"))'
	python3 scripts/grade_design_check.py --design design.json --grade build/checks/design_115_bad.json \
	    --period $(GRADE_PERIOD) > build/checks/design_115_bad.log || true
	cat build/checks/design_115_bad.log
	@grep -q "^error: .*'files' differs from design.json" build/checks/design_115_bad.log
	@grep -q "^GRADE DESIGN FAIL" build/checks/design_115_bad.log

# The power report takes the glitch shares that the charge's timed runs measure, the drop analysis takes
# the charge's instance energies, and the droop timing takes the drop. Every step runs, and the target
# fails if any did.
signoff-own:
	status=0; \
	$(call own_step,flops,flops); \
	$(call own_step,sim-checks,sim-checks xprop-view CHECKS_STAGE=6_final); \
	$(call own_step,charge,charge); $(call own_step,charge-bad,charge-bad); \
	$(call own_step,glitch,glitch); $(call own_step,glitch-bad,glitch-bad); \
	$(call own_step,drop,drop); $(call own_step,drop-bad,drop-bad); $(call own_step,drop-profile,drop-profile); \
	$(call own_step,em,em); $(call own_step,em-bad,em-bad); \
	$(call own_step,derate,derate); $(call own_step,derate-bad,derate-bad); \
	$(call own_step,droop-timing,droop-timing); \
	$(call own_step,own-checks,own-checks POWER_GLITCH=$(GLITCH_DIR)/glitch_share.tsv); \
	$(call own_step,own-checks-bad,own-checks-bad POWER_GLITCH=$(GLITCH_DIR)/glitch_share.tsv); \
	$(call own_step,port-buffers-check,port-buffers-check); \
	exit $$status

# Crosstalk delay and noise need only the layout, the sign-off's extraction and both grades' runs, so they run
# beside the power chain above. The reset-clear timing takes the crosstalk check's threshold copies. The droop with the crosstalk bound, and the droop check's bad inputs, which
# take make crosstalk's split reading, come after both.
signoff-crosstalk:
	status=0; \
	$(call own_step,crosstalk,crosstalk); $(call own_step,crosstalk-bad,crosstalk-bad); \
	$(call own_step,reset-clear,reset-clear); $(call own_step,reset-clear-bad,reset-clear-bad); \
	$(call own_step,noise,noise); $(call own_step,noise-bad,noise-bad); \
	exit $$status

# The gate fails on a step that failed without a pending row, on a step that did not report, and on an unread
# line; it passes a failed step that has one.
OWN_GATE_BAD := build/checks/own_gate_bad
own-gate-bad:
	@mkdir -p $(OWN_GATE_BAD)
	printf 'a\tPASS\nb\tFAIL\n' > $(OWN_GATE_BAD)/unlisted.tsv
	printf 'a\tPASS\n' > $(OWN_GATE_BAD)/missing.tsv
	printf 'a\tPASS\nb\tpassed\n' > $(OWN_GATE_BAD)/unread.tsv
	printf 'c some reason\n' > $(OWN_GATE_BAD)/pending
	printf 'a\tPASS\nb\tFAIL\n' > $(OWN_GATE_BAD)/listed.tsv
	printf 'b the bar stays open\n' > $(OWN_GATE_BAD)/pending_b
	for case in unlisted missing unread; do \
	    if python3 scripts/own_gate.py --status $(OWN_GATE_BAD)/$$case.tsv --pending $(OWN_GATE_BAD)/pending \
	        --expect a b > $(OWN_GATE_BAD)/$$case.txt; then echo "own gate passed $$case"; exit 1; fi; \
	    grep "^error" $(OWN_GATE_BAD)/$$case.txt; done
	python3 scripts/own_gate.py --status $(OWN_GATE_BAD)/listed.tsv --pending $(OWN_GATE_BAD)/pending_b --expect a b \
	    | tee $(OWN_GATE_BAD)/listed.txt
	@grep -q "^OPEN  b: the bar stays open" $(OWN_GATE_BAD)/listed.txt
	@echo "own-gate-bad: an unlisted failure, a missing step and an unread line fail; a listed one stands open"

signoff-timing: $(RESULTS)/6_final.gds
	signoff run signoff/kingpost_140.toml --only slack,electrical,clocks --out build/signoff/timing

# VIEWS
$(VIEWS)/%.def $(VIEWS)/%.v: $(RESULTS)/%.odb flow/write_views.tcl
	@mkdir -p $(VIEWS)
	KP_ODB=$< KP_VIEW=$(VIEWS)/$* $(call run_pnr,flow/write_views.tcl) > $(VIEWS)/$*.log 2>&1 || (tail -20 $(VIEWS)/$*.log; false)

views: $(VIEWS)/2_floorplan.def $(VIEWS)/$(STAGE).def

# CHECKS
early: $(VIEWS)/$(STAGE).def
	signoff run signoff/kingpost_140.toml --early $<

# Release 2.0 keeps release 1.1's outline and pins: the floorplan and placed views, and the hand-off LEF, are
# held to release 1.1's pin map, exactly in database units.
PIN_MAP := flow/pins_release_1.1.tsv

check: $(VIEWS)/2_floorplan.def $(VIEWS)/$(STAGE).def $(PIN_MAP)
	python3 scripts/check_floorplan.py --floorplan-def $(VIEWS)/2_floorplan.def --placed-def $(VIEWS)/$(STAGE).def \
	    --plan $(PLAN_DIR)/floorplan.json --config flow/config.mk --lef $(TECH_LEF) --lef $(STD_LEF) $(addprefix --lef ,$(MACRO_LEFS)) \
	    --pin-map $(PIN_MAP)

# The map is written from release 1.1's hand-off LEF, which make handoff wrote in release 1.1's run; name that
# copy, since build/handoff holds the views of the layout at hand.
.PHONY: pin-map
pin-map:
	@test -n "$(PIN_MAP_LEF)" || (echo "pin-map: name release 1.1's hand-off LEF with PIN_MAP_LEF=FILE"; false)
	python3 scripts/pin_map.py --lef $(PIN_MAP_LEF) --map $(PIN_MAP) --source "release 1.1's hand-off LEF kingpost.lef"

# The bad floorplan turns one memory's pins away, puts a row in two halos and a pin in front of a memory,
# on a smaller die than release 1.1's. The bad pins move rst_n east by one Metal2 track (0.48 um) and put
# dec_tvalid on Metal4.
check-bad: $(VIEWS)/2_floorplan.def $(VIEWS)/$(STAGE).def $(PIN_MAP)
	python3 scripts/check_floorplan.py --floorplan-def tests/cases/floorplan_bad.def --placed-def tests/cases/floorplan_bad.def \
	    --plan tests/cases/floorplan_bad.json --config flow/config.mk --lef $(TECH_LEF) --lef $(STD_LEF) \
	    $(addprefix --lef ,$(MACRO_LEFS)) --pin-map $(PIN_MAP) > $(BUILD)/check-bad.log || true
	grep -q "u_rep2.u_mem pins face south, not north" $(BUILD)/check-bad.log
	grep -q "enters the halo of u_rep2.u_mem" $(BUILD)/check-bad.log
	grep -q "pin clk stands in front of u_rep0.u_mem" $(BUILD)/check-bad.log
	grep -q "^fail: floorplan: die (0 0 1837440 1315440), .* has (0 0 2023200 1447740)" $(BUILD)/check-bad.log
	grep -q "FLOORPLAN CHECK FAIL" $(BUILD)/check-bad.log
	@echo "check-bad: the floorplan check fails on the bad floorplan, as expected"
	sed -E 's/^( +- front_samples \( )([0-9]+)/\1500\2/' $(VIEWS)/$(STAGE).def > $(BUILD)/front_end_bad.def
	python3 scripts/check_floorplan.py --floorplan-def $(VIEWS)/2_floorplan.def --placed-def $(BUILD)/front_end_bad.def \
	    --plan $(PLAN_DIR)/floorplan.json --config flow/config.mk --lef $(TECH_LEF) --lef $(STD_LEF) \
	    $(addprefix --lef ,$(MACRO_LEFS)) --pin-map $(PIN_MAP) > $(BUILD)/front-end-bad.log || true
	grep -q "region front_samples does not stand on the west core edge" $(BUILD)/front-end-bad.log
	grep -q "FLOORPLAN CHECK FAIL" $(BUILD)/front-end-bad.log
	@echo "check-bad: the floorplan check fails on a sample front end moved off its edge, as expected"
	awk '/^PINS / {pins = 1} /^END PINS/ {pins = 0} pins && /^ +- rst_n / {moved = 1} moved && /FIXED/ {$$4 += 480; moved = 0} \
	    pins && /^ +- dec_tvalid / {layer = 1} layer && /LAYER Metal2/ {sub(/Metal2/, "Metal4"); layer = 0} {print}' \
	    $(VIEWS)/2_floorplan.def > $(BUILD)/pins_bad.def
	python3 scripts/check_floorplan.py --floorplan-def $(BUILD)/pins_bad.def --placed-def $(VIEWS)/$(STAGE).def \
	    --plan $(PLAN_DIR)/floorplan.json --config flow/config.mk --lef $(TECH_LEF) --lef $(STD_LEF) \
	    $(addprefix --lef ,$(MACRO_LEFS)) --pin-map $(PIN_MAP) > $(BUILD)/pins-bad.log || true
	grep -E "^fail:|FLOORPLAN CHECK" $(BUILD)/pins-bad.log
	grep -q "^fail: floorplan: pin rst_n: moved to Metal2 (868220 1447020 868420 1447740), .* has Metal2 (867740 1447020 867940 1447740)" $(BUILD)/pins-bad.log
	grep -q "^fail: floorplan: pin dec_tvalid: on Metal4, .* has it on Metal2" $(BUILD)/pins-bad.log
	grep -q "^FLOORPLAN CHECK FAIL: 2 findings" $(BUILD)/pins-bad.log
	@echo "check-bad: the floorplan check fails on a pin moved by one track and a pin on another layer, as expected"

# Port nets of a routed layout: every cell on a port's net within reach of its pin. Release 1.x fails it,
# since its port buffers stood by their loads. It reads the layout as it stands and never rebuilds it.
port-buffers-check:
	python3 scripts/port_buffers_check.py --def $(RESULTS)/6_final.def --lef $(STD_LEF) $(addprefix --lef ,$(MACRO_LEFS))

# The bad copy of the placed view loses the spares of two tile lines, clocks one spare flop and
# moves one spare onto a memory.
check-spares-bad: $(VIEWS)/2_floorplan.def $(VIEWS)/$(STAGE).def scripts/spare_fault.py
	python3 scripts/spare_fault.py --def $(VIEWS)/$(STAGE).def --out $(BUILD)/spares_bad.def \
	    --drop-lines 1 2 --clock spare_06_04 --move spare_06_05
	python3 scripts/check_floorplan.py --floorplan-def $(VIEWS)/2_floorplan.def --placed-def $(BUILD)/spares_bad.def \
	    --plan $(PLAN_DIR)/floorplan.json --config flow/config.mk --lef $(TECH_LEF) --lef $(STD_LEF) \
	    $(addprefix --lef ,$(MACRO_LEFS)) --pin-map $(PIN_MAP) > $(BUILD)/check-spares-bad.log || true
	grep -E "^(spares|fail):" $(BUILD)/check-spares-bad.log
	grep -q "whole spare groups, fewer than one for each 150 um square" $(BUILD)/check-spares-bad.log
	grep -q "spare flops within 300 um, fewer than 20 and 2" $(BUILD)/check-spares-bad.log
	grep -q "spare_06_04_flop CLK is not tied low within its group" $(BUILD)/check-spares-bad.log
	grep -q "spare_06_05_mux at .* is on no row" $(BUILD)/check-spares-bad.log
	grep -q "FLOORPLAN CHECK FAIL" $(BUILD)/check-spares-bad.log
	@echo "check-spares-bad: the floorplan check fails on the bad spares, as expected"

flops: $(NETLIST)
	python3 scripts/count_gated_flops.py --netlist $(NETLIST) --liberty $(STD_LIB)

# Three of the four flops of the bad netlist run free. Of its two spare flops, the one on the clock
# must fail and the tied one must stay out of the count.
flops-bad:
	python3 scripts/count_gated_flops.py --netlist tests/cases/gated_flops_bad.v --liberty $(STD_LIB) > $(BUILD)/flops-bad.log || true
	grep -q "gated share 33.33% outside kp_thru" $(BUILD)/flops-bad.log
	grep -q "spare flops, clock tied and left out: 1" $(BUILD)/flops-bad.log
	grep -q "1 spare flops with a clock, such as \['spare_00_01_flop (clock from clk)'\]" $(BUILD)/flops-bad.log
	grep -q "GATED FLOPS FAIL" $(BUILD)/flops-bad.log
	@echo "flops-bad: the count fails on the bad netlist, as expected"

eq: $(VIEWS)/$(STAGE).v
	SYNTH_HINTS=$(SYNTH_DIR)/hints $(call run_equivalence,$<,$(BUILD)/equivalence,$(RTL_FILES))

timing: $(RESULTS)/$(STAGE).odb
	@mkdir -p $(BUILD)/timing
	for mode in func shift; do \
	    KP_ODB=$< KP_SDC=$(SDC) KINGPOST_MODE=$$mode $(call run_pnr,flow/report_timing.tcl) > $(BUILD)/timing/$(STAGE)_$$mode.txt 2>&1; \
	    echo "$$mode: $$(grep -E '^(tns|wns|worst slack)' $(BUILD)/timing/$(STAGE)_$$mode.txt | tr '\n' ' ')"; \
	done

# The grid's vias name generate rules that only the router knows, so the picture leaves the grid out.
picture: $(VIEWS)/$(STAGE).def
	python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
	    text = re.sub(r"^VIAS \d+ ;.*?^END VIAS\n", "", text, flags=re.S | re.M); \
	    text = re.sub(r"^SPECIALNETS \d+ ;.*?^END SPECIALNETS\n", "", text, flags=re.S | re.M); \
	    open(sys.argv[2], "w").write(text)' $< $(BUILD)/picture.def
	QT_QPA_PLATFORM=offscreen KP_DEF=$(BUILD)/picture.def KP_IMAGE=$(abspath $(BUILD)/$(STAGE).png) \
	    KP_LEFS="$(TECH_LEF) $(STD_LEF) $(MACRO_LEFS)" openroad -exit -no_init flow/picture.tcl > $(BUILD)/picture.log 2>&1

# The committed picture, in 16 colours.
runs/placement.png: FORCE
	$(MAKE) picture STAGE=3_place
	convert $(BUILD)/3_place.png -colors 16 PNG8:$@

runs/routed.png: FORCE
	$(MAKE) picture STAGE=6_final
	convert $(BUILD)/6_final.png -resize 1000x -colors 16 PNG8:$@

# MODEL AND OWN CHECKS
include model/model.mk
include tools/checks.mk
include mk/own_checks.mk
include mk/charge.mk
include mk/glitch.mk
include mk/droop.mk
include mk/drop.mk
include mk/em.mk
include mk/handoff.mk
include mk/ir_study.mk
include mk/formal.mk
include mk/eco.mk
include mk/paths.mk
include mk/crosstalk.mk
include mk/noise.mk
include mk/reset_clear.mk
include mk/sram.mk
include mk/decap.mk
include mk/clock_rule.mk
include mk/mim.mk
include mk/readpath.mk

# SIGN-OFF OF THE FUNCTION
# Each --only run gets a folder of its own, since a run empties its folder.
signoff-function:
	signoff run signoff/kingpost_140.toml --only lock,design,bench,coverage,mutants --out build/signoff/function

# CI
# The test command: model tests, vectors, the bench with mutants, the flow through placement and the own checks.
ci:
	$(MAKE) model-test
	$(MAKE) cases-check
	$(MAKE) signoff-function
	$(MAKE) ci-flow
	$(MAKE) ci-checks

ci-checks:
	$(MAKE) grade-design-check grade-design-check-bad
	$(MAKE) own-gate-bad
	$(MAKE) sim-checks
	$(MAKE) gating-check gating-check-bad
	$(MAKE) -j4 readpath
	$(MAKE) -j4 readpath-bad

ci-flow:
	$(MAKE) synth
	$(MAKE) floorplan
	$(MAKE) place
	$(MAKE) early
	$(MAKE) check
	$(MAKE) check-bad
	$(MAKE) check-spares-bad
	$(MAKE) flops
	$(MAKE) flops-bad
	$(MAKE) eq

clean:
	rm -rf $(BUILD)/results $(BUILD)/logs $(BUILD)/objects $(BUILD)/reports $(STAMPS) $(VIEWS) $(SYNTH_DIR) $(PLAN_DIR)
