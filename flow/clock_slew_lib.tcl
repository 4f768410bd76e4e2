# CLOCK SLEW: SHARED PROCEDURES
# Used by the post-tree resize (flow/clock_slew_repair.tcl, on the placement estimate) and by the
# ECO stage's round (tools/eco_clock_slew.tcl, on the extracted routed block). A tree cell whose
# output leaves a clock pin of the tree above the aim is made one size larger, an inverter likewise.
# The clock gates have no larger size in the kit, so a pin behind one is reported as stuck.
set ::clock_cell_sizes {
    {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
    {sg13g2_inv_1 sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16}
}

# Every pin of the tree: register and memory clock pins, clock-gate clock inputs and the inputs of
# the tree's buffers and inverters (cells named clkbuf_* or clkinv_* by the tree builder).
proc clock_tree_pins {} {
    set pins [all_registers -clock_pins]
    foreach inst [get_cells -filter "ref_name =~ sg13g2_*gcp*"] {
        lappend pins [get_pins [get_full_name $inst]/CLK]
    }
    foreach inst [get_cells -filter "ref_name =~ sg13g2_buf_* || ref_name =~ sg13g2_inv_*" {clkbuf_* clkinv_*}] {
        lappend pins [get_pins [get_full_name $inst]/A]
    }
    return $pins
}

# One round: finds the tree pins over the aim (worst over the loaded corners), makes each driving
# tree cell one size larger, and returns a dict with the resized cells (name -> new master) and the
# pins whose driver cannot grow (pin -> master). Prints the worst pin before the round.
proc clock_slew_round {aim label} {
    set drivers {}
    set stuck {}
    set worst 0.0
    set worst_pin ""
    foreach pin [clock_tree_pins] {
        set slew [get_property $pin slew_max]
        if {$slew > $worst} {
            set worst $slew
            set worst_pin [get_full_name $pin]
        }
        if {$slew <= $aim} {
            continue
        }
        set net [get_nets -of_objects $pin]
        foreach driver [get_pins -of_objects $net -filter "direction == output"] {
            set inst [get_cells -of_objects $driver]
            set larger ""
            foreach sizes $::clock_cell_sizes {
                set size [lsearch $sizes [get_property $inst ref_name]]
                if {$size >= 0 && $size < [llength $sizes] - 1} {
                    set larger [lindex $sizes [expr {$size + 1}]]
                }
            }
            if {$larger ne ""} {
                dict set drivers [get_full_name $inst] $larger
            } else {
                dict set stuck [get_full_name $pin] [get_property $inst ref_name]
            }
        }
    }
    dict for {name master} $drivers {
        puts "clock slew $label: $name [get_property [get_cells $name] ref_name] -> $master"
        replace_cell $name $master
    }
    puts "clock slew $label: worst tree pin $worst_pin at [format %.3f $worst] ns (aim $aim ns),\
          [dict size $drivers] tree cells made larger, [dict size $stuck] pins with a driver at its largest size"
    dict for {pin master} $stuck {
        puts "clock slew $label: $pin stays over $aim ns behind $master"
    }
    return [dict create drivers $drivers stuck $stuck worst $worst]
}

# Reports the worst tree pin and every pin over the aim, changing nothing.
proc clock_slew_round_report {aim} {
    set over 0
    set worst 0.0
    set worst_pin ""
    foreach pin [clock_tree_pins] {
        set slew [get_property $pin slew_max]
        if {$slew > $worst} {
            set worst $slew
            set worst_pin [get_full_name $pin]
        }
        if {$slew > $aim} {
            incr over
            puts "clock slew after repair: [get_full_name $pin] at [format %.3f $slew] ns over the aim of $aim ns"
        }
    }
    puts "clock slew after repair: worst tree pin $worst_pin at [format %.3f $worst] ns, $over pins over $aim ns"
}
