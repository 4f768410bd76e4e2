set block [ord::get_db_block]
set input_lead 0.5                        ;# 512x64 clock ahead of its input registers, ns
set capture_lead 0.45                     ;# 256x32 clock ahead of its capture registers, ns
set reaches {400.0 800.0 1600.0}          ;# farthest tap from the clock pin, um, nearer first
set close_enough 0.15                     ;# error from the target that ends the search, ns
set trials 12                             ;# taps tried for each memory

# Output pin of an instance.
proc memory_clock_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Driver instance of a net, or NULL.
proc memory_clock_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

# TAPS OF THE FREE TREE
# Nets of the ungated tree whose driver is a tree buffer with fanout to spare, in the clock's own
# polarity (an even count of inverters back to the port).
set taps {}
foreach net [$block getNets] {
    set driver [memory_clock_driver $net]
    if {$driver eq "NULL" || ![string match clkbuf_* [$driver getName]] || ![string match *_clk [$net getName]]} {
        continue
    }
    if {[llength [$net getITerms]] > 8} {
        continue
    }
    set inverters 0
    set stage $driver
    while {$stage ne "NULL"} {
        if {[string match *inv* [[$stage getMaster] getName]]} {
            incr inverters
        }
        set input [[lindex [$stage getITerms] 0] getNet]
        foreach iterm [$stage getITerms] {
            if {[$iterm isInputSignal]} {
                set input [$iterm getNet]
            }
        }
        set stage [memory_clock_driver $input]
    }
    if {$inverters % 2} {
        continue
    }
    set output [memory_clock_output $driver]
    lassign [$driver getLocation] x y
    lappend taps [list $net [get_property [get_pins [$driver getName]/[[$output getMTerm] getName]] arrival_max_rise] $x $y]
}

set emptied {}
foreach memory [$block getInsts] {
    if {![string match RM_IHPSG13_* [[$memory getMaster] getName]]} {
        continue
    }
    set name [$memory getName]

    # TARGET
    # A 512x64 macro is read over two cycles, so its clock is set by its inputs. It leads the registers
    # that drive its address, data and enables, which turns the macro's hold need (up to 1.38 ns at slow
    # and 0.64 ns at fast) into setup, of which the inputs have most of a cycle. A 256x32 macro reads in
    # one cycle, which its clock-to-output of 5.2 to 5.5 ns at slow nearly fills, so its clock leads its
    # capture registers, which also eases the hold on its inputs.
    if {[string match *512x64* [[$memory getMaster] getName]]} {
        set side input
        set lead $input_lead
        set clock_pins {}
        foreach start [get_fanin -to [get_pins "$name/A_ADDR* $name/A_DIN* $name/A_MEN $name/A_WEN $name/A_REN"] \
                           -startpoints_only -flat] {
            if {[get_property $start is_register_clock]} {
                lappend clock_pins $start
            }
        }
    } else {
        set side capture
        set lead $capture_lead
        set clock_pins {}
        foreach end [get_fanout -from [get_pins $name/A_DOUT*] -endpoints_only -flat] {
            lappend clock_pins {*}[get_pins -quiet -of_objects [get_cells -of_objects $end] -filter "is_clock"]
        }
    }
    set arrivals {}
    foreach pin $clock_pins {
        set arrival [get_property $pin arrival_max_rise]
        if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
            lappend arrivals $arrival
        }
    }
    if {[llength $arrivals] == 0} {
        error "memory clocks: no $side registers found at $name"
    }
    set target [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $lead}]

    # PIN TO MOVE
    # A memory alone on its leaf moves with its leaf buffer, whose delay then counts.
    set clock_pin [$memory findITerm A_CLK]
    set old_net [$clock_pin getNet]
    set old_arrival [get_property [get_pins $name/A_CLK] arrival_max_rise]
    set mover $clock_pin
    set delay 0.0
    set leaf_driver [memory_clock_driver $old_net]
    if {[llength [$old_net getITerms]] == 2 && $leaf_driver ne "NULL" && [string match clkbuf_* [$leaf_driver getName]]} {
        set mover [$leaf_driver findITerm A]
        set delay [expr {$old_arrival - [get_property [get_pins [$leaf_driver getName]/A] arrival_max_rise]}]
    }
    lassign [[$mover getInst] getLocation] mover_x mover_y
    set from_net [$mover getNet]

    # NEAREST TAPS IN TIME
    # The estimate leaves out the new wire, so the best few taps are tried on the placed wires
    # and the one that lands nearest the target is kept, the branch as built included. A tree with
    # few levels may have no early enough tap near a corner memory, so the search widens twice.
    set units [$block getDbUnitsPerMicron]
    set best_net $from_net
    set best_error [expr {abs($old_arrival - $target)}]
    foreach reach $reaches {
        if {$best_error <= $close_enough} {
            break
        }
        set ranked {}
        foreach tap $taps {
            lassign $tap net arrival x y
            set distance [expr {(abs($x - $mover_x) + abs($y - $mover_y)) / double($units)}]
            if {$distance > $reach || $net eq $old_net || $net eq $from_net || [llength [$net getITerms]] > 8} {
                continue
            }
            lappend ranked [list [expr {abs($arrival + $delay - $target) + 0.0002 * $distance}] $net]
        }
        foreach candidate [lrange [lsort -real -index 0 $ranked] 0 $trials] {
            set net [lindex $candidate 1]
            $mover disconnect
            $mover connect $net
            estimate_parasitics -placement
            set error [expr {abs([get_property [get_pins $name/A_CLK] arrival_max_rise] - $target)}]
            if {$error < $best_error} {
                set best_error $error
                set best_net $net
            }
        }
    }
    $mover disconnect
    $mover connect $best_net
    estimate_parasitics -placement
    set new_arrival [get_property [get_pins $name/A_CLK] arrival_max_rise]
    puts [format "memory clocks: %s from %.3f to %.3f ns on %s, %s registers at %.3f ns" \
              $name $old_arrival $new_arrival [$best_net getName] $side [expr {$target + $lead}]]
    if {$best_net ne $from_net} {
        lappend emptied [$from_net getName]
    }
}

# REMOVE THE EMPTY BRANCHES
# Two memories can leave the same branch, so the nets are found again by name.
foreach net_name [lsort -unique $emptied] {
    set net [$block findNet $net_name]
    while {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        set driver [memory_clock_driver $net]
        if {$driver eq "NULL" || ![string match clkbuf* [$driver getName]]} {
            break
        }
        set upper [[$driver findITerm A] getNet]
        puts "memory clocks: removed [$driver getName]"
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $upper
    }
}
