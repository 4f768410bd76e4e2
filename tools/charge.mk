# BUSY-CYCLE CHARGE RUNS
# Included by mk/charge.mk after tools/power.mk, whose simulator call these take. Each run plays
# +test=workload on the final netlist and ends at the stretch's end, so the bench prints no verdict.

# Value-change dump of the stretch $(3) to $(4) ps into $(2), with the file list $(1). The simulator's
# own dump writes every scope at full speed, while $dumpvars from the bench slows the run twentyfold.
charge_dump = $(call power_sim,$(1) $(abspath tb/kp_charge_dump.sv)) +test=workload -vcd $(2) \
    +charge_dump +charge_from_ps=$(3) +charge_to_ps=$(4)

# The simulator's own activity of the dut over the stretch $(3) to $(4) ps, into $(2).
charge_activity = $(call power_sim,$(1) $(abspath tb/kp_charge_dump.sv)) +test=workload --activity $(2) \
    --activity-scope kingpost_tb.dut --activity-from $(3) +charge_from_ps=$(3) +charge_to_ps=$(4)
