# FUNCTIONAL ECO
# Release 1.2's change on release 1.1's routed block. The frozen RTL, bench, model and scripts stay as
# they are: the patches in eco/ go onto a copy of the repository, whose RTL is synthesized by the same
# script. The new logic is what that netlist adds to the frozen one, mapped onto the spare cells'
# kinds and wired onto spare cells in a flow variant of its own.
ECO_DIR := $(BUILD)/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(wildcard eco/*.patch)
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_NETLIST := $(ECO_SYNTH_DIR)/kingpost.v
ECO_VARIANT := eco
# A new load further than this from an existing net's driver gets a spare buffer by the driver (um).
ECO_TAP_DISTANCE := 40
ECO_RESULTS := $(BUILD)/results/ihp-sg13g2/kingpost/$(ECO_VARIANT)
ECO_LIBERTY := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
# The kinds of flow/spare_cells.tcl's group, less the flop, which the ECO script takes itself.
ECO_SPARE_KINDS := sg13g2_inv_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_a21oi_1 sg13g2_a22oi_1 sg13g2_mux2_1 \
                   sg13g2_buf_2 sg13g2_buf_4

.PHONY: eco-src eco-synth eco-logic eco-layout eco-gds

# PATCHED COPY
# The tracked files as they stand in the checkout, then each patch; a patch that does not apply fails.
# The run records stay out: the committed pictures are make targets of their own.
ECO_COPIED = $(shell git ls-files 2>/dev/null | grep -v -e '^eco/' -e '^runs/')

$(ECO_DIR)/src.stamp: $(ECO_PATCHES) $(ECO_COPIED) FORCE
	$(stamp)

$(ECO_SRC)/design.json: $(ECO_DIR)/src.stamp
	@test -n "$(ECO_PATCHES)" || (echo "no ECO patch in eco/"; false)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp --parents -t $(ECO_SRC) $(ECO_COPIED)
	for patch in $(ECO_PATCHES); do patch -p1 --forward --batch -d $(ECO_SRC) < $$patch; done

eco-src: $(ECO_SRC)/design.json

ECO_RTL_FILES = $(addprefix $(ECO_SRC)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_SRC)/design.json"))["files"]))' 2>/dev/null))

# The copy is made again whenever a tracked file changes, so synthesis follows the RTL's content.
$(ECO_DIR)/synth.stamp: $(ECO_SRC)/design.json tools/synth.tcl $(SDC) FORCE
	@sha256sum $(ECO_RTL_FILES) tools/synth.tcl $(SDC) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of the ECO's synthesis changed"; fi

$(ECO_NETLIST): $(ECO_DIR)/synth.stamp
	@mkdir -p $(ECO_SYNTH_DIR)
	$(call run_synthesis,$(ECO_SYNTH_DIR),$(ECO_RTL_FILES))

eco-synth: $(ECO_NETLIST)

# NEW LOGIC
# The cones are cut at nets of the released netlist; the scan ports are held in functional mode.
$(ECO_DIR)/cones.json: $(RESULTS)/6_final.v $(ECO_NETLIST) scripts/eco_cone.py
	python3 scripts/eco_cone.py --frozen $(RESULTS)/6_final.v --new $(ECO_NETLIST) --liberty $(ECO_LIBERTY) \
	    --hold scan_en=0 --hold test_mode=0 --out $@.tmp | tee $(ECO_DIR)/cones.log
	@mv $@.tmp $@

$(ECO_DIR)/logic.v $(ECO_DIR)/ports.json: $(ECO_DIR)/cones.json scripts/eco_logic.py
	python3 scripts/eco_logic.py --cones $< --verilog $(ECO_DIR)/logic.v --ports $(ECO_DIR)/ports.json

$(ECO_DIR)/mapped.v: $(ECO_DIR)/logic.v
	$(call run_spare_mapping,$<,eco_logic,$@,$(ECO_SPARE_KINDS))

$(ECO_DIR)/plan.tcl: $(ECO_DIR)/mapped.v $(ECO_DIR)/ports.json scripts/eco_plan.py
	python3 scripts/eco_plan.py --netlist $< --ports $(ECO_DIR)/ports.json --kinds $(ECO_SPARE_KINDS) --out $@

eco-logic: $(ECO_DIR)/plan.tcl

# LAYOUT
# The variant starts from the released final database, which the fill step's hook changes.
ECO_ORFS = $(ORFS) FLOW_VARIANT=$(ECO_VARIANT) POST_DENSITY_FILL_TCL=$(KP_ROOT)/flow/eco_spares.tcl \
    ECO_PLAN=$(abspath $(ECO_DIR)/plan.tcl) ECO_CLOCK_LEAVES='clknet_leaf_*_clk' ECO_RESET_LEAVES='reset_5_*' \
    ECO_TAP_DISTANCE=$(ECO_TAP_DISTANCE)

$(ECO_DIR)/layout.stamp: $(RESULTS)/6_final.def $(ECO_DIR)/plan.tcl flow/eco_spares.tcl flow/config.mk \
                         flow/post_final_report.tcl FORCE
	$(stamp)

$(ECO_RESULTS)/6_final.def: $(ECO_DIR)/layout.stamp
	rm -rf $(ECO_RESULTS)
	mkdir -p $(ECO_RESULTS)
	cp $(RESULTS)/6_final.odb $(ECO_RESULTS)/5_route.odb
	cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/5_route.sdc
	$(ECO_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

eco-layout: $(ECO_RESULTS)/6_final.def

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.def
	$(ECO_ORFS) do-gds

eco-gds: $(ECO_RESULTS)/6_final.gds

# SIGN-OFF
$(ECO_DIR)/design.json: $(ECO_SRC)/design.json scripts/eco_design.py
	python3 scripts/eco_design.py --copy $(ECO_SRC) --out $@

.PHONY: eco-design
eco-design: $(ECO_DIR)/design.json
ECO_SIGNOFF := build/signoff/kingpost_eco
ECO_SPARE_LIST := $(ECO_RESULTS)/eco_spares.txt

.PHONY: eco-signoff eco-own eco-handoff eco-spare-map

# The frozen check excepts the one spare flop that the ECO took, by its name in the ECO script's list. Sign-off
# fails an exception that matches no change, so an ECO that took no flop, or more than one, stops here until
# the configuration's exception is changed to suit it.
ECO_FLOP = $(shell awk -F '\t' '$$1 ~ /^spare_[0-9]+_[0-9]+_flop$$/ {print $$1}' $(ECO_SPARE_LIST))

eco-signoff: $(ECO_RESULTS)/6_final.gds $(ECO_DIR)/design.json
	@test -s $(ECO_SPARE_LIST) || (echo "eco-signoff: $(ECO_SPARE_LIST) is missing or empty"; false)
	@test $(words $(ECO_FLOP)) -eq 1 || (echo "eco-signoff: the ECO took $(words $(ECO_FLOP)) spare flops $(ECO_FLOP)," \
	    "and signoff/kingpost_eco.toml excepts exactly one from the frozen check"; false)
	signoff run signoff/kingpost_eco.toml --out $(ECO_SIGNOFF) -D eco_flop=$(ECO_FLOP) $(SIGNOFF_ARGS)

# OWN CHECKS ON THE ECO LAYOUT
# Power ratios with the patched RTL and bench, gated flops on the final netlist, scan shift and the
# four-state run on the final view, clock slew and the margin to the kit's views on the ECO sign-off's
# extraction, and the spare map.
ECO_OWN_VARS = POWER_RESULTS=$(ECO_RESULTS) CHECKS_VIEWS=$(ECO_DIR)/views POWER_DIR=$(ECO_DIR)/power \
    CHECKS_DIR=$(ECO_DIR)/checks CHECKS_STAGE=6_final SLEW_PARASITICS=$(ECO_SIGNOFF)/parasitics \
    POWER_RTL="$(ECO_RTL_FILES)" POWER_BENCH=$(ECO_SRC)/tb/kingpost_tb.sv

$(ECO_DIR)/views/6_final.v: $(ECO_RESULTS)/6_final.def flow/write_views.tcl
	@mkdir -p $(ECO_DIR)/views
	KP_ODB=$(ECO_RESULTS)/6_final.odb KP_VIEW=$(ECO_DIR)/views/6_final $(call run_pnr,flow/write_views.tcl) \
	    > $(ECO_DIR)/views/6_final.log 2>&1 || (tail -20 $(ECO_DIR)/views/6_final.log; false)

eco-spare-map: $(ECO_RESULTS)/6_final.def scripts/spare_map.py
	python3 scripts/spare_map.py --def $< --lef $(STD_LEF) --used $(ECO_SPARE_LIST) > $(ECO_DIR)/spare_map.rst \
	    || (tail -3 $(ECO_DIR)/spare_map.rst; false)
	tail -1 $(ECO_DIR)/spare_map.rst

eco-own: $(ECO_RESULTS)/6_final.def
	python3 scripts/count_gated_flops.py --netlist $(ECO_RESULTS)/6_final.v --liberty $(STD_LIB)
	$(MAKE) --no-print-directory $(ECO_OWN_VARS) xprop-view scan-shift eco-scan-bad
	$(MAKE) --no-print-directory $(ECO_OWN_VARS) clock-slew
	$(MAKE) --no-print-directory -j4 $(ECO_OWN_VARS) power
	$(MAKE) --no-print-directory $(ECO_OWN_VARS) kit-view-setup
	$(MAKE) --no-print-directory eco-spare-map
	$(MAKE) --no-print-directory eco-paths

# The flag's scan multiplexer with its select tied low: the tracer finds its chain broken at the flop
# before it, and the chain shifted with the good lengths gives wrong bits.
ECO_SCAN_RUN = $(ECO_DIR)/checks/scan_6_final
ECO_SCAN_BAD = $(ECO_DIR)/checks/scan_bad_mux
.PHONY: eco-scan-bad
eco-scan-bad: scripts/netlist_fault.py scripts/scan_chains.py
	@mkdir -p $(ECO_SCAN_BAD)
	python3 scripts/netlist_fault.py --netlist $(ECO_SCAN_RUN)/kingpost.v --out $(ECO_SCAN_BAD)/kingpost.v \
	    cut-mux --register 'u_tap_out.saturated$$_DFFE_PN0P_'
	@if python3 scripts/scan_chains.py --netlist $(ECO_SCAN_BAD)/kingpost.v --chains $(CHECKS_CHAINS) \
	    > $(ECO_SCAN_BAD)/trace.log; then echo "the tracer passed the chains without the scan multiplexer"; false; fi
	grep -E "^error:" $(ECO_SCAN_BAD)/trace.log
	@grep -q "^error: chain [0-9] breaks after " $(ECO_SCAN_BAD)/trace.log
	$(call checks_fail,$(ECO_SCAN_BAD),kp_scan_tb,$(ECO_SCAN_BAD)/kingpost.v tb/kp_scan_tb.sv,SCAN FAIL chain [0-9] cycle,$(ECO_SCAN_RUN)/chains.f)
	@echo "eco-scan-bad: the netlist without the flag's scan stage fails, as expected"

# HAND-OFF VIEWS OF THE ECO LAYOUT
eco-handoff: $(ECO_RESULTS)/6_final.gds
	$(MAKE) --no-print-directory HANDOFF_DIR=$(ECO_DIR)/handoff HANDOFF_WORK=$(ECO_DIR)/handoff-work \
	    HANDOFF_BAD=$(ECO_DIR)/handoff-bad HANDOFF_RESULTS=$(ECO_RESULTS) HANDOFF_SIGNOFF=$(ECO_SIGNOFF) \
	    HANDOFF_POWER=$(ECO_DIR)/power -k handoff handoff-check handoff-check-bad

# The cone search must not pass a cut that its proof has not closed: with a single round, the first
# cut of the flag (taken from the sampled states alone) fails its proof, and the search must fail.
.PHONY: eco-cone-bad eco-function eco-release
eco-cone-bad: $(RESULTS)/6_final.v $(ECO_NETLIST) scripts/eco_cone.py
	@mkdir -p $(ECO_DIR)/cone-bad
	@if python3 scripts/eco_cone.py --frozen $(RESULTS)/6_final.v --new $(ECO_NETLIST) --liberty $(ECO_LIBERTY) \
	    --hold scan_en=0 --hold test_mode=0 --rounds 1 --out $(ECO_DIR)/cone-bad/cones.json > $(ECO_DIR)/cone-bad/log.txt 2>&1; \
	    then cat $(ECO_DIR)/cone-bad/log.txt; echo "eco-cone-bad: one round of cuts passed unproved"; false; fi
	grep -E "not proved|^error" $(ECO_DIR)/cone-bad/log.txt
	@echo "eco-cone-bad: the search fails when its proofs do not close, as expected"

# CI: the patched model, vectors and bench, and the ECO configuration's lock, design and bench.
eco-function: $(ECO_DIR)/design.json
	$(MAKE) --no-print-directory -C $(ECO_SRC) model-test cases-check
	signoff run signoff/kingpost_eco.toml --only lock,design,bench --out build/signoff/eco-function

# The ECO's part of make signoff; each step runs even when one before it failed.
eco-release: $(ECO_RESULTS)/6_final.gds
	status=0; $(MAKE) eco-cone-bad || status=1; \
	$(MAKE) eco-signoff || status=1; \
	$(MAKE) eco-own || status=1; \
	$(MAKE) eco-handoff || status=1; exit $$status

# Slack of the paths that end at the changed registers, at each corner in functional mode, and of the
# flag's scan links in shift mode, with the ECO sign-off's extraction and cell views (for the run record;
# sign-off judges every path).
ECO_ENDS := u_tap_out.saturated$$_DFFE_PN0P_/D u_tap_out.tap_tdata[22]$$_DFFE_PN0P_/D
ECO_SCAN_NEXT = $(shell cut -f4 $(ECO_RESULTS)/eco_scan.txt 2>/dev/null | tr -d '\\')
ECO_SCAN_ENDS = u_tap_out.saturated$$_DFFE_PN0P_/D $(addsuffix /SCD,$(ECO_SCAN_NEXT))
ECO_PATH_SPEF_slow := slow_1p08V_125C
ECO_PATH_SPEF_typ := typ_1p20V_25C
ECO_PATH_SPEF_fast := fast_1p32V_m40C

.PHONY: eco-paths
eco-paths: $(ECO_RESULTS)/6_final.def scripts/eco_paths.tcl
	@test -s $(ECO_RESULTS)/eco_scan.txt || (echo "eco-paths: the ECO layout names no scan stage"; false)
	@mkdir -p $(ECO_DIR)
	rm -f $(ECO_DIR)/paths.txt
	for corner in slow typ fast; do \
	    case $$corner in slow) libs="$(call signoff_libs,slow_1p08V_125C)"; spef=$(ECO_PATH_SPEF_slow);; \
	        typ) libs="$(call signoff_libs,typ_1p20V_25C)"; spef=$(ECO_PATH_SPEF_typ);; \
	        fast) libs="$(call signoff_libs,fast_1p32V_m40C)"; spef=$(ECO_PATH_SPEF_fast);; esac; \
	    KINGPOST_MODE=func ECO_CORNER=$$corner ECO_LIBS="$$libs" ECO_NETLIST=$(ECO_RESULTS)/6_final.v ECO_SDC=$(SDC) \
	        ECO_SPEF=$(ECO_SIGNOFF)/parasitics/$$spef.spef ECO_ENDS='$(ECO_ENDS)' sta -no_init -exit scripts/eco_paths.tcl \
	        > $(ECO_DIR)/paths_$$corner.log 2>&1 || { grep -v "^Warning" $(ECO_DIR)/paths_$$corner.log | tail -5; exit 1; }; \
	    grep -E "^$$corner func (max|min):" $(ECO_DIR)/paths_$$corner.log >> $(ECO_DIR)/paths.txt; \
	    KINGPOST_MODE=shift ECO_CORNER=$$corner ECO_LIBS="$$libs" ECO_NETLIST=$(ECO_RESULTS)/6_final.v ECO_SDC=$(SDC) \
	        ECO_SPEF=$(ECO_SIGNOFF)/parasitics/$$spef.spef ECO_ENDS='$(ECO_SCAN_ENDS)' sta -no_init -exit scripts/eco_paths.tcl \
	        > $(ECO_DIR)/paths_$${corner}_shift.log 2>&1 || { grep -v "^Warning" $(ECO_DIR)/paths_$${corner}_shift.log | tail -5; exit 1; }; \
	    grep -E "^$$corner shift (max|min):" $(ECO_DIR)/paths_$${corner}_shift.log >> $(ECO_DIR)/paths.txt; \
	done
	@test $$(grep -c . $(ECO_DIR)/paths.txt) -eq 24 || (echo "eco-paths: expected 24 paths"; false)
	cat $(ECO_DIR)/paths.txt
