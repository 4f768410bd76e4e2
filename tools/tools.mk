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

# Synthesis of a functional ECO's new logic $(1) (module $(2)) into $(3), onto the cells $(4) alone,
# which are the kinds that the spare groups hold.
SYNTH_CELLS = $(shell sed -n 's/^ *cell *( *"\{0,1\}\(sg13g2_[A-Za-z0-9_]*\)"\{0,1\} *).*/\1/p' $(STD_LIB))
define run_spare_mapping
	$(SYNTH_TOOL) --top $(2) --lib $(STD_LIB) $(addprefix --dont-use ,$(filter-out $(4),$(SYNTH_CELLS))) \
	    -o $(3) $(1) > $(3).log 2>&1 || (tail -20 $(3).log; false)
	grep -E "FLOW-040|PROOF-001" $(3).log
endef
