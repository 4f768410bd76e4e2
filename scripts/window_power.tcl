foreach lib $::env(POWER_LIBS) {
    read_liberty $lib
}
read_verilog $::env(POWER_NETLIST)
link_design kingpost

# The constraints set propagated clocks only once the tree is built.
set clock_tree_built 1
read_sdc $::env(POWER_SDC)
read_spef $::env(POWER_SPEF)

# INSTANCE ORDER
set instances [get_cells *]
set names [open $::env(WINDOW_INSTANCES) w]
foreach instance $instances {
    puts $names [get_full_name $instance]
}
close $names
set scene [sta::cmd_scene]

# WINDOWS
# One activity file a line on the standard input, until it closes. The instance totals go out in binary,
# in the order above, since the instance report of every window would add a tenth to the run.
puts "window ready"
flush stdout
while {[gets stdin saif] >= 0} {
    read_saif -scope kingpost_tb/dut $saif
    report_activity_annotation
    set powers {}
    foreach instance $instances {
        lappend powers [lindex [sta::instance_power $instance $scene] 3]
    }
    set out [open $::env(WINDOW_POWERS) wb]
    puts -nonewline $out [binary format d* $powers]
    close $out
    puts "window total [lindex [sta::design_power $scene] 3]"
    puts "window done"
    flush stdout
}
