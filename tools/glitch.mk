# TIMED GATE-LEVEL RUNS
# Included by mk/glitch.mk after tools/power.mk, whose models and simulator call these take. Each run plays
# +test=workload on the final netlist from reset and ends at its stretch's end, so the bench prints no verdict.

# Zero delay as in the power runs, and the cell and memory models with their paths and checks for the SDF.
GLITCH_ZERO_MODELS := $(POWER_MODELS)
GLITCH_TIMED_MODELS := $(filter-out -nospecify,$(POWER_MODELS))

# Typical delays of the SDF $(1) on the scope $(2), and every timing-check violation into $(3). The checks
# only report, so a violation turns no signal to X.
glitch_sdf = -sdf_mtm typ -sdf typ:$(2)=$(1) -tchk_report $(3)

# Activity of the dut from $(3) to $(4) ps into $(2), with the file list $(1), the further options $(5) and
# the log $(6). The log's annotation and timing-check lines and the run's wall time go to $(6:.log=.counts).
define glitch_run
	@start=$$(date +%s); \
	$(call power_sim,$(1) $(abspath tb/kp_charge_dump.sv)) +test=workload $(5) --activity $(2).tmp \
	    --activity-scope kingpost_tb.dut --activity-from $(3) +charge_from_ps=$(3) +charge_to_ps=$(4) \
	    > $(6) 2>&1 || (tail -20 $(6); false); \
	echo "seconds $$(( $$(date +%s) - start ))" > $(6:.log=.counts)
	$(call glitch_counts,$(6)) >> $(6:.log=.counts)
	@test ! -f $(6:.log=.violations) || $(call glitch_violations,$(6:.log=.violations)) >> $(6:.log=.counts)
	@mv $(2).tmp $(2)
endef

# The simulator's own annotation summary and timing-check total, as plain counts.
glitch_counts = sed -n \
    -e 's/^\[sdf\] .*: cells \([0-9]*\)\/\([0-9]*\) matched.*; IOPATH \([0-9]*\) (\([0-9]*\) applied); INTERCONNECT\/PORT \([0-9]*\) (\([0-9]*\) applied.*; TIMINGCHECK \([0-9]*\) (\([0-9]*\) applied).*/cells_matched \1\ncells \2\npaths \3\npaths_applied \4\nwires \5\nwires_applied \6\nchecks \7\nchecks_applied \8/p' \
    -e 's/^\[tchk\] .*: \([0-9]*\) violation(s) on .*/violations \1/p' $(1)

# Violations on standard cells, and the least hold time seen at a memory, from the violation report $(1).
glitch_violations = awk 'NR > 1 && $$3 !~ /^RM_/ {cells++} \
    NR > 1 && $$3 ~ /^RM_/ && $$4 == "$$hold" {margin = $$6 - $$5; if (least == "" || margin < least) least = margin} \
    END {print "violations_on_cells " cells + 0; if (least != "") print "memory_hold_ps " least}' $(1)

$(GLITCH_DIR)/zero.f: $(GLITCH_NETLIST) $(POWER_BENCH)
	@mkdir -p $(dir $@)
	@printf '%s\n' $(GLITCH_ZERO_MODELS) $(abspath $^) > $@

$(GLITCH_DIR)/timed.f: $(GLITCH_NETLIST) $(POWER_BENCH)
	@mkdir -p $(dir $@)
	@printf '%s\n' $(GLITCH_TIMED_MODELS) $(abspath $^) > $@
