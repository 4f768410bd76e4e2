set corner $::env(PATHS_CORNER)
set mode $::env(KINGPOST_MODE)
set label "$corner $mode"

proc fail {message} {
    global label
    puts "error: $label: $message"
    exit 1
}

proc ns {seconds} {
    format %.3f [expr {$seconds * 1e9}]
}

# INPUTS
if {[llength $::env(PATHS_LIBS)] == 0} {
    fail "no Liberty files"
}
foreach file [concat $::env(PATHS_LIBS) [list $::env(PATHS_NETLIST) $::env(PATHS_SPEF) $::env(PATHS_SDC)]] {
    if {![file readable $file]} {
        fail "cannot read $file"
    }
}
foreach lib $::env(PATHS_LIBS) {
    read_liberty $lib
}
read_verilog $::env(PATHS_NETLIST)
link_design kingpost

# The parasitics are read before the constraints, whose port budgets take their reference pin from the
# propagated clock, and again after them, because the timer keeps the reduced net models of that first
# search and the port loads set later would not reach them. Sign-off reads them the same way.
read_spef $::env(PATHS_SPEF)
set ::clock_tree_built 1
read_sdc $::env(PATHS_SDC)
set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
read_spef $::env(PATHS_SPEF)

# A driver with loads and no parasitics means an extraction of another layout.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set bare {}
foreach line [split $annotation \n] {
    if {![string match " *" $line]} {
        continue
    }
    set name [string trim $line]
    set driver [get_pins -quiet $name]
    if {$driver eq ""} {
        set driver [get_ports -quiet $name]
    }
    if {$driver eq ""} {
        continue
    }
    set net [get_nets -quiet -of_objects $driver]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        lappend bare $name
    }
}
if {[llength $bare]} {
    fail "[llength $bare] driven nets without parasitics in $::env(PATHS_SPEF), such as [lindex $bare 0]"
}

# CLASS MEMBERS
# Each class is a set of instance and port names, found by the macros' masters, the units' instance names,
# the port names and the reset tree's root.
proc names {objects} {
    set found {}
    foreach object $objects {
        dict set found [get_full_name $object] 1
    }
    return $found
}

set wide_macros [names [get_cells -quiet -filter "ref_name == RM_IHPSG13_1P_512x64_c2_bm_bist" *]]
set narrow_macros [names [get_cells -quiet -filter "ref_name == RM_IHPSG13_1P_256x32_c2_bm_bist" *]]
if {[dict size $wide_macros] != 6 || [dict size $narrow_macros] != 2} {
    fail "[dict size $wide_macros] 512x64 and [dict size $narrow_macros] 256x32 macros, not 6 and 2"
}
set macros [dict merge $wide_macros $narrow_macros]

set units {}
foreach {unit pattern} {through u_thru.* sample u_smp_in.* decision u_dec_in.* replica u_repsum.* lane g_lane*.u_lane.*} {
    dict set units $unit [names [get_cells -quiet $pattern]]
    if {[dict size [dict get $units $unit]] == 0} {
        fail "no instance matches $pattern"
    }
}
set sample_ports [names [get_ports {smp_*}]]
set decision_ports [names [get_ports {dec_*}]]
set tap_ports [names [get_ports {tap_*}]]
set through_ports [names [get_ports {soft_*}]]

# The internal reset starts at the test-mode bypass multiplexer behind the second synchronizer stage.
set sync [get_pins -quiet -filter "lib_pin_name == Q" {u_reset_sync.sync_second*/*}]
if {[llength $sync] != 1} {
    fail "[llength $sync] second synchronizer stages"
}
set muxes {}
foreach cell [get_fanout -from $sync -flat -only_cells -levels 3] {
    if {[string match sg13g2_mux2_* [get_property $cell ref_name]]} {
        lappend muxes $cell
    }
}
if {[llength $muxes] != 1} {
    fail "[llength $muxes] bypass multiplexers behind the synchronizer"
}
set reset_root [get_full_name [get_pins -of_objects $muxes -filter "direction == output"]]

# CLASSIFICATION
# The first class that takes a path's start or end wins, so a macro read into a lane register is a macro read.
set classes {sram_512x64_read sram_256x32_read macro_inputs reset_to_ports through_bus sample_front_end
             decision_front_end tap_outputs replica_sum lane_accumulate other}

proc owner {pin} {
    if {[$pin is_top_level_port]} {
        return [list port [get_full_name $pin]]
    }
    list cell [get_full_name [$pin instance]]
}

proc classify {end} {
    global wide_macros narrow_macros macros units sample_ports decision_ports tap_ports through_ports reset_root
    lassign [owner [get_property $end startpoint]] start_kind start
    lassign [owner [get_property $end endpoint]] end_kind finish

    if {$start_kind eq "cell" && [dict exists $wide_macros $start]} {
        return sram_512x64_read
    }
    if {$start_kind eq "cell" && [dict exists $narrow_macros $start]} {
        return sram_256x32_read
    }
    if {$end_kind eq "cell" && [dict exists $macros $finish]} {
        return macro_inputs
    }
    if {$end_kind eq "port" && $reset_root in [lmap pin [[$end path] pins] {get_full_name $pin}]} {
        return reset_to_ports
    }
    foreach {class ports unit} {through_bus through_ports through sample_front_end sample_ports sample
                                decision_front_end decision_ports decision} {
        set port_names [set $ports]
        if {($start_kind eq "port" && [dict exists $port_names $start]) || ($end_kind eq "port" && [dict exists $port_names $finish])
            || [dict exists $units $unit $finish] || ($class eq "through_bus" && [dict exists $units $unit $start])} {
            return $class
        }
    }
    if {($start_kind eq "port" && [dict exists $tap_ports $start]) || ($end_kind eq "port" && [dict exists $tap_ports $finish])} {
        return tap_outputs
    }
    if {[dict exists $units replica $finish]} {
        return replica_sum
    }
    if {[dict exists $units lane $finish]} {
        return lane_accumulate
    }
    return other
}

# Short form of the worst path to an end pin, read from the timer's report: launch, cells and wires, and
# capture. The paths of the search above are not used here, because the points of a path found by a
# search do not outlive the call that returned them.
proc describe {end_name end_kind side} {
    if {$end_kind eq "port"} {
        set end [get_ports $end_name]
    } else {
        set end [get_pins $end_name]
    }
    sta::redirect_string_begin
    report_checks -path_delay $side -to $end -format full -fields {input_pin} -digits 6
    set text [sta::redirect_string_end]

    set best {}
    foreach block [lrange [split [string map {"Startpoint: " \x01} $text] \x01] 1 end] {
        set launch ""
        set capture ""
        set margin ""
        set slack ""
        set pins {}
        set arrived 0
        foreach line [split $block \n] {
            if {[regexp {^\s*(-?[0-9.]+)\s+slack} $line -> slack]} {
                continue
            }
            if {![regexp {^\s*(-?[0-9.]+)?\s+(-?[0-9.]+)\s+(?:[v^]\s+)?(.*\S)\s*$} $line -> delay time what]} {
                continue
            }
            if {$what eq "data arrival time"} {
                set arrived 1
            } elseif {[string match "clock network delay*" $what]} {
                if {$arrived} {
                    set capture $delay
                } else {
                    set launch $delay
                }
            } elseif {$arrived && [regexp {^library (\S+) time$|^output external (delay)$} $what -> check port]} {
                # The report subtracts a late check's margin from the required time, so it is shown negated.
                set margin [format "%s %.3f" [expr {$check ne "" ? $check : "output delay"}] \
                    [expr {$side eq "max" ? -$delay : $delay}]]
            } elseif {$arrived && [regexp {^(max|min)_delay$} $what -> bound]} {
                set margin [format "%s delay %.3f" $bound $delay]
            } elseif {!$arrived && [regexp {^(\S+) \((\S+)\)$} $what -> pin cell]} {
                lappend pins [list $pin $cell $delay $time]
            }
        }
        if {$slack ne "" && ($best eq "" || $slack < [lindex $best 0])} {
            set best [list $slack $launch $capture $margin $pins]
        }
    }
    if {$best eq ""} {
        return "  no $side path reported to $end_name"
    }
    lassign $best slack launch capture margin pins

    set notes {}
    lassign [lindex $pins 0] first_pin first_cell - first_time
    if {$first_cell eq "in"} {
        set start $first_pin
        set pins [lrange $pins 1 end]
        lappend notes [format "input at %.3f" $first_time]
    } else {
        lassign [lindex $pins 1] start start_cell start_delay
        set pins [lrange $pins 2 end]
        if {$launch ne ""} {
            lappend notes [format "clock %.3f" $launch]
        }
        lappend notes [format "clock-to-output %.3f (%s)" $start_delay $start_cell]
    }

    set cells 0
    set cell_delay 0.0
    set wire_delay 0.0
    set worst_cell {0.0 {}}
    set worst_wire {0.0 {}}
    set previous [file dirname $start]
    foreach item $pins {
        lassign $item pin cell delay
        set instance [file dirname $pin]
        if {$instance eq $previous && $cell ni {in out}} {
            incr cells
            set cell_delay [expr {$cell_delay + $delay}]
            if {$delay > [lindex $worst_cell 0]} {
                set worst_cell [list $delay "$instance $cell"]
            }
        } else {
            set wire_delay [expr {$wire_delay + $delay}]
            if {$delay > [lindex $worst_wire 0]} {
                set worst_wire [list $delay "to $pin"]
            }
        }
        set previous $instance
    }
    set text [format "%d %s %.3f" $cells [expr {$cells == 1 ? "cell" : "cells"}] $cell_delay]
    if {$cells > 1} {
        append text [format " (largest %.3f %s)" {*}$worst_cell]
    }
    lappend notes $text
    set text [format "wires %.3f" $wire_delay]
    if {[lindex $worst_wire 0] >= 0.005} {
        append text [format " (largest %.3f %s)" {*}$worst_wire]
    }
    lappend notes $text
    if {$capture ne ""} {
        lappend notes [format "capture clock %.3f" $capture]
    }
    if {$margin ne ""} {
        lappend notes $margin
    }
    set line [format "  %8.3f  %s -> %s" $slack $start $end_name]
    return "$line\n            [join $notes {, }]"
}

# PATHS
# A search frees the paths of the one before, so each side is classified before its paths are described.
set out [open $::env(PATHS_OUT) w]
set period [get_property [get_clocks clk] period]
puts $out "Path classes, $corner, mode $mode, clock period [format %.3f $period] ns"
puts $out "netlist $::env(PATHS_NETLIST)"
puts $out "parasitics $::env(PATHS_SPEF)"
puts $out "reset root $reset_root"
set tables {}
set details {}

foreach {side word} {max setup min hold} {
    set worst {}
    foreach end [find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1] {
        set pin [get_full_name [get_property $end endpoint]]
        set slack [$end slack]
        if {![dict exists $worst $pin] || $slack < [lindex [dict get $worst $pin] 0]} {
            dict set worst $pin [list $slack $end]
        }
    }
    if {[dict size $worst] == 0} {
        fail "no $word paths"
    }

    set members {}
    foreach {pin item} $worst {
        lassign $item slack end
        set kind [expr {[[get_property $end endpoint] is_top_level_port] ? "port" : "pin"}]
        set start [get_full_name [get_property $end startpoint]]
        dict lappend members [classify $end] [list $slack $pin $kind $start [$end check_role]]
    }

    set total_count 0
    set total_tns 0.0
    lappend details "" [string toupper $word]
    foreach class $classes {
        if {![dict exists $members $class]} {
            dict set tables $class $word [list 0 - 0.000 0]
            continue
        }
        set items [lsort -real -index 0 [dict get $members $class]]
        set tns 0.0
        set count 0
        foreach item $items {
            if {[lindex $item 0] < 0} {
                set tns [expr {$tns + [lindex $item 0]}]
                incr count
            }
        }
        set total_tns [expr {$total_tns + $tns}]
        incr total_count $count
        dict set tables $class $word [list [llength $items] [ns [lindex $items 0 0]] [ns $tns] $count]

        lappend details "" "$class, worst [expr {min(3, [llength $items])}] of [llength $items] endpoints"
        foreach item [lrange $items 0 2] {
            lassign $item slack pin kind start role
            lappend details [describe $pin $kind $side]
        }
        if {$class eq "other" && $count > 3} {
            lappend details "  every other failing endpoint:"
            foreach item [lrange $items 3 $count-1] {
                lassign $item slack pin kind start role
                lappend details [format "  %8s  %-9s %s -> %s" [ns $slack] $role $start $pin]
            }
        }
    }
    set slacks [lsort -real [lmap item [dict values $worst] {lindex $item 0}]]
    dict set tables all $word [list [llength $slacks] [ns [lindex $slacks 0]] [ns $total_tns] $total_count]
}

# REPORT
puts $out ""
set header [format "%-16s %-6s %-19s %10s %8s %9s %5s  %10s %8s %9s %5s" corner mode class \
    "setup ends" WNS TNS fail "hold ends" WNS TNS fail]
puts $out $header
foreach class [concat $classes all] {
    puts $out [format "%-16s %-6s %-19s %10s %8s %9s %5s  %10s %8s %9s %5s" $corner $mode $class \
        {*}[dict get $tables $class setup] {*}[dict get $tables $class hold]]
}
puts $out [join $details \n]
close $out
lassign [dict get $tables all setup] - setup_wns - setup_count
lassign [dict get $tables all hold] - hold_wns - hold_count
puts "$label: setup WNS $setup_wns ns ($setup_count failing), hold WNS $hold_wns ns ($hold_count failing)"
