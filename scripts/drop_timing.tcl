foreach lib $::env(DROP_LIBS) {
    read_liberty $lib
}
read_verilog $::env(DROP_NETLIST)
link_design kingpost

# The constraints set propagated clocks only once the tree is built.
set clock_tree_built 1
read_sdc $::env(DROP_SDC)
read_spef $::env(DROP_SPEF)
report_checks -path_delay max -group_path_count 1 > /dev/null
set scene [sta::cmd_scene]

# SWITCHING WINDOWS
# One line a pin: clock pins with their rising-edge arrival, outputs with their earliest and latest rise
# and fall, transition and the capacitance that they drive (wire and pins). Times in ns, capacitance in F.
proc figure {value} {
    if {$value == "INF" || $value == "-INF"} {
        return "-"
    }
    return $value
}

set out [open $::env(DROP_OUT) w]
set count 0
foreach instance [get_cells *] {
    set name [get_full_name $instance]
    foreach pin [get_pins -of_objects $instance] {
        set direction [get_property $pin direction]
        set port [get_property $pin lib_pin_name]
        if {$direction == "input" && [get_property $pin is_register_clock]} {
            puts $out "clock $name $port [figure [get_property $pin arrival_max_rise]]"
        } elseif {$direction == "output"} {
            set arrivals {}
            foreach property {arrival_min_rise arrival_max_rise arrival_min_fall arrival_max_fall} {
                lappend arrivals [figure [get_property $pin $property]]
            }
            set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
            set load 0.0
            set net [get_nets -quiet -of_objects $pin]
            if {$net != "" && $net != "NULL"} {
                set load [expr {[$net pin_capacitance $scene max] + [$net wire_capacitance $scene max]}]
            }
            puts $out "output $name $port [join $arrivals] $slew $load"
        }
    }
    incr count
}
close $out
puts "drop timing: $count instances"
