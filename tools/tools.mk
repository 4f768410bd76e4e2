# TOOLS
SYNTH_TOOL := gatesyn
PNR_TOOL := /usr/local/bin/laypnr
EQUIV_TOOL := eqcheck

# Synthesis: netlist, stages and reports into $(1) from the sources $(2).
define run_synthesis
	$(SYNTH_TOOL) tools/synth.tcl $(1) constraints/kingpost.sdc $(2) > $(1)/synth.log 2>&1 || (tail -20 $(1)/synth.log; false)
	grep -E "FLOW-040|PROOF-001" $(1)/synth.log
endef

# Place and route: the stock flow's steps on the router's binary.
ORFS_TOOL_VARS := OPENROAD_EXE=$(PNR_TOOL) PNR_TOOL=laypnr ECO_REPAIR_TCL=$(KP_ROOT)/tools/eco_repair.tcl \
    ECO_CLOCK_TCL=$(KP_ROOT)/tools/eco_clock_slew.tcl

# A Tcl script in the router's shell.
define run_pnr
	$(PNR_TOOL) -exit -no_init $(1)
endef

# Equivalence of the netlist $(1) with the RTL $(3), in the folder $(2).
define run_equivalence
	tools/equivalence.sh $(1) $(2) $(3)
endef
