foreach lib $::env(CLOCK_LIBS) {
    read_liberty $lib
}
read_verilog $::env(CLOCK_NETLIST)
link_design kingpost
if {[info exists ::env(CLOCK_EDIT)] && $::env(CLOCK_EDIT) ne ""} {
    source $::env(CLOCK_EDIT)
}

# The constraints set propagated clocks only once the tree is built.
set clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
read_spef $::env(CLOCK_SPEF)

# Latency is read without the OCV derates, so that early and late arrivals agree.
unset_timing_derate

set corner $::env(CLOCK_CORNER)
set bound $::env(CLOCK_SKEW_BOUND)

proc latency_range {pins} {
    set low 1e9
    set high -1e9
    set low_pin ""
    set high_pin ""
    foreach pin $pins {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || ![string is double $arrival]} {
            error "no clock arrival at [get_full_name $pin]"
        }
        if {$arrival < $low} {
            set low $arrival
            set low_pin [get_full_name $pin]
        }
        if {$arrival > $high} {
            set high $arrival
            set high_pin [get_full_name $pin]
        }
    }
    return [list $low $high $low_pin $high_pin]
}

# SINKS
set flops {}
set macros {}
set spares {}
foreach pin [all_registers -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[string match RM_* [get_property $cell ref_name]]} {
        lappend macros $pin
    } elseif {[regexp {^spare_\d+_\d+_\w+$} [get_full_name $cell]]} {
        lappend spares $pin
    } else {
        lappend flops $pin
    }
}

# A spare flop has its clock tied low, so no clock may reach it.
foreach pin $spares {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e30} {
        puts [format "error: spare flop pin %s has a clock arrival of %.3f ns" [get_full_name $pin] $arrival]
        puts "CLOCK TREE FAIL"
        exit 1
    }
}
puts "$corner: spare flops [llength $spares], clock tied and left out"
if {[llength $flops] == 0 || [llength $macros] == 0} {
    puts "error: [llength $flops] flop and [llength $macros] macro clock pins found"
    puts "CLOCK TREE FAIL"
    exit 1
}

lassign [latency_range $flops] flop_low flop_high flop_low_pin flop_high_pin
lassign [latency_range $macros] macro_low macro_high macro_low_pin macro_high_pin
set skew [expr {$flop_high - $flop_low}]
set failed 0

puts [format "%s: flops %d, latency %.3f to %.3f ns, skew %.3f ns (bound %.3f)" $corner [llength $flops] $flop_low \
    $flop_high $skew $bound]
puts "$corner: earliest $flop_low_pin, latest $flop_high_pin"
puts [format "%s: macros %d, latency %.3f to %.3f ns" $corner [llength $macros] $macro_low $macro_high]
if {$skew > $bound} {
    puts [format "error: %s skew %.3f ns over the bound of %.3f ns" $corner $skew $bound]
    set failed 1
}

# MEMORY CLOCKS
# The plan sets each memory clock against registers of its own: a 512x64 clock leads the registers that
# drive its inputs, since its read takes two cycles, and a 256x32 clock leads its capture registers. A
# memory clock later than those registers, or more than the lead bound ahead of them, fails.
set lead_bound $::env(CLOCK_LEAD_BOUND)
proc mean_arrival {pins} {
    set arrivals {}
    foreach pin $pins {
        set arrival [get_property $pin arrival_max_rise]
        if {[string is double -strict $arrival] && abs($arrival) < 1e30} {
            lappend arrivals $arrival
        }
    }
    if {[llength $arrivals] == 0} {
        return ""
    }
    expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}
}
foreach pin $macros {
    set name [get_full_name [get_cells -of_objects $pin]]
    set clocks {}
    if {[string match *512x64* [get_property [get_cells $name] ref_name]]} {
        set side input
        foreach start [get_fanin -to [get_pins "$name/A_ADDR* $name/A_DIN* $name/A_MEN $name/A_WEN $name/A_REN"] \
                           -startpoints_only -flat] {
            if {[get_property $start is_register_clock]} {
                lappend clocks $start
            }
        }
    } else {
        set side capture
        foreach end [get_fanout -from [get_pins $name/A_DOUT*] -endpoints_only -flat] {
            lappend clocks {*}[get_pins -quiet -of_objects [get_cells -of_objects $end] -filter "is_clock"]
        }
    }
    set registers [mean_arrival [lsort -unique $clocks]]
    if {$registers eq ""} {
        puts "error: no $side register found for $name"
        set failed 1
        continue
    }
    set lead [expr {$registers - [get_property $pin arrival_max_rise]}]
    puts [format "%s: %s clock %.3f ns, %d %s registers at %.3f ns on average, lead %.3f ns" $corner $name \
        [get_property $pin arrival_max_rise] [llength [lsort -unique $clocks]] $side $registers $lead]
    if {$lead < 0 || $lead > $lead_bound} {
        puts [format "error: %s: %s clock leads its %s registers by %.3f ns, outside 0 to %.3f ns" $corner $name \
            $side $lead $lead_bound]
        set failed 1
    }
}

if {$failed} {
    puts "CLOCK TREE FAIL"
    exit 1
}
puts "CLOCK TREE PASS"
