# CONSTRAINTS ON THE BUILT TREE
# The port budgets follow the tree's mean arrival, so the constraints are read again once it stands.
set ::clock_tree_built 1
read_sdc $::env(KINGPOST_SDC)
estimate_parasitics -placement

# MEMORY CLOCKS
# Each memory's clock pin is taken off the branch that the tree builder gave it and moved to the net
# of the free tree whose arrival leads its input registers (512x64, read over two cycles) or its
# capture registers (256x32, read in one).
source $::env(KP_ROOT)/flow/memory_clocks.tcl

estimate_parasitics -placement

# CLOCK SLEW
source $::env(KP_ROOT)/flow/clock_slew_repair.tcl

# CLOCK DRIVERS AT RAIL ENDS
source $::env(KP_ROOT)/flow/clock_rail_ends.tcl

# PORT BUFFERS
# The scan ports are wired after the floorplan's port buffering, so each one that still meets
# logic directly gets its own buffer here.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] eq "clk"} {
        continue
    }
    set cells {}
    foreach iterm [$net getITerms] {
        lappend cells [[[$iterm getInst] getMaster] getName]
    }
    if {[llength $cells] == 1 && [string match sg13g2_buf_* [lindex $cells 0]]} {
        continue
    }
    if {[llength $cells] == 0} {
        continue
    }
    insert_buffer -buffer_cell sg13g2_buf_2 -net [$net getName] -buffer_name port_buffer -net_name port_net
    puts "port buffer on [$bterm getName]"
}

# SETUP AND HOLD
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_clock_skew -digits 3
