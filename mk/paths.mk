# PATH CLASSES
# Setup and hold by class of path at every corner and mode, on a routed netlist and its extraction, with
# sign-off's cell views. The defaults take the project's own final layout and the last whole sign-off
# run. PATHS_PERIOD times the functional mode at another period, and is left empty for the constraints'
# own.
PATHS_NETLIST ?= $(RESULTS)/6_final.v
PATHS_PARASITICS ?= build/signoff/full/parasitics
PATHS_PERIOD ?=
PATHS_DIR ?= $(BUILD)/paths
PATHS_CORNERS ?= slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
PATHS_MODES ?= func shift
PATHS_JOBS ?= 4

PATHS_RUNS := $(foreach corner,$(PATHS_CORNERS),$(foreach mode,$(PATHS_MODES),$(PATHS_DIR)/$(corner)_$(mode).txt))
paths_mode = $(lastword $(subst _, ,$*))
paths_corner = $(patsubst %_$(paths_mode),%,$*)

.PHONY: path-classes FORCE_PATHS

path-classes:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -j$(PATHS_JOBS) $(PATHS_DIR)/summary.txt
	@cat $(PATHS_DIR)/summary.txt

# Every call times the layout again, since the netlist, parasitics and period come from the command line.
$(PATHS_RUNS): $(PATHS_DIR)/%.txt: scripts/path_classes.tcl $(SDC) FORCE_PATHS
	@mkdir -p $(dir $@)
	PATHS_CORNER=$(paths_corner) KINGPOST_MODE=$(paths_mode) $(if $(PATHS_PERIOD),KINGPOST_PERIOD=$(PATHS_PERIOD)) \
	    PATHS_LIBS="$(call signoff_libs,$(paths_corner))" PATHS_NETLIST=$(PATHS_NETLIST) \
	    PATHS_SPEF=$(PATHS_PARASITICS)/$(paths_corner).spef PATHS_SDC=$(SDC) PATHS_OUT=$@.tmp \
	    sta -no_init -exit -threads 1 scripts/path_classes.tcl > $(PATHS_DIR)/$*.log 2>&1 \
	    || (grep -v "^Warning" $(PATHS_DIR)/$*.log | tail -5; false)
	@grep -E "^$(paths_corner) $(paths_mode): " $(PATHS_DIR)/$*.log
	@mv $@.tmp $@

# The class tables of every run, one after the other under one header.
$(PATHS_DIR)/summary.txt: $(PATHS_RUNS)
	(echo "netlist $(PATHS_NETLIST)"; echo "parasitics $(PATHS_PARASITICS)"; \
	 echo "functional period $(or $(PATHS_PERIOD),of the constraints)"; echo; \
	 awk 'FNR == 1 {table = 0} /^corner / {table = 1; if (!header++) print; next} table && NF == 0 {table = 0} table' $^) > $@

FORCE_PATHS:
