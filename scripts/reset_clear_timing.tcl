# One session of the reset-clear timing (scripts/reset_clear_timing.py): one mode and one corner, the
# final netlist and the sign-off's extraction, the sign-off's timer settings, and then the clear and
# preset arcs, which the timer leaves off by default and the sign-off does not turn on. Every output port
# gets its worst path from the reset's source through a register's clear or preset pin.
foreach lib $::env(RC_LIBS) {
    read_liberty $lib
}
read_verilog $::env(RC_NETLIST)
link_design kingpost

# As the crosstalk check: parasitics ahead of the constraints, whose port budgets take the mean clock
# arrival at the port registers, and once more after them.
set spef $::env(RC_SPEF)
read_spef $spef
set clock_tree_built 1
read_sdc $::env(RC_SDC)
set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
set_cmd_units -time ns -capacitance fF
sta::set_report_path_format full_clock_expanded
sta::set_report_path_digits 4
read_spef $spef

set out $::env(RC_OUT)
set mode $::env(KINGPOST_MODE)

proc ns {seconds} {
    format %.4f [expr {$seconds * 1e9}]
}

# The session must time the block as the sign-off does before the clear arcs go on.
puts "replay max [ns [sta::worst_slack_cmd max]]"
puts "replay min [ns [sta::worst_slack_cmd min]]"

# THE RESET'S SOURCE
# In func the synchronizer's second stage launches the internal reset through the test-mode bypass
# multiplexer; in shift the multiplexer passes rst_n, so the port is the source.
set stages {}
foreach inst [get_cells -hierarchical *] {
    if {[string match {u_reset_sync.sync_second*} [get_full_name $inst]] && [get_pins -quiet -of_objects $inst -filter "name == Q"] ne ""} {
        lappend stages $inst
    }
}
if {[llength $stages] != 1} {
    error "[llength $stages] second synchronizer stages, not 1"
}
set stage [lindex $stages 0]
set stage_q [get_pins -of_objects $stage -filter "name == Q"]
set muxes {}
foreach load [get_pins -of_objects [get_nets -of_objects $stage_q] -filter "direction == input"] {
    set cell [get_property [get_cells -of_objects $load] ref_name]
    if {[string match sg13g2_mux2* $cell]} {
        lappend muxes [get_cells -of_objects $load]
    }
}
if {[llength $muxes] != 1} {
    error "[llength $muxes] bypass multiplexers behind the synchronizer, not 1"
}
set root [get_pins -of_objects [lindex $muxes 0] -filter "direction == output"]
if {$mode eq "func"} {
    set source [get_pins -of_objects $stage -filter "name == CLK"]
    set launch $stage_q
} else {
    set source [get_ports rst_n]
    set launch $source
}
if {[llength $source] != 1} {
    error "no source pin of the reset in mode $mode"
}
puts "source [get_full_name $source]"
puts "root [get_full_name $root]"

# CLEAR AND PRESET PINS
# Every register input with an arc of the role that the timer gives a clear or a preset.
set clears {}
foreach inst [all_registers -cells] {
    foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
        set found 0
        foreach vertex [$pin vertices] {
            set edges [$vertex out_edge_iterator]
            while {[$edges has_next]} {
                if {[[$edges next] role] eq "Reg Set/Clr"} {
                    set found 1
                }
            }
            $edges finish
        }
        if {$found} {
            lappend clears $pin
        }
    }
}
puts "clears [llength $clears]"
if {[llength $clears] == 0} {
    error "no clear or preset pin found"
}

sta::set_preset_clr_arcs_enabled 1
if {![sta::preset_clr_arcs_enabled]} {
    error "the timer did not turn on the clear and preset arcs"
}

# Port objects, since names with brackets would be read as patterns.
set output_ports [get_ports * -filter "direction == output"]
set outputs [lsort [lmap port $output_ports {get_full_name $port}]]
# Outputs judged by their gate, by name patterns (no brackets, which the timer reads as patterns of its own).
set port_objects {}
set gate_port_objects {}
foreach port $output_ports {
    set port_name [get_full_name $port]
    dict set port_objects $port_name $port
    foreach pattern $::env(RC_GATE_PORTS) {
        if {[string match $pattern $port_name]} {
            lappend gate_port_objects $port
            break
        }
    }
}
puts "gate ports [llength $gate_port_objects]"

proc point_arrival {path pin} {
    set name [get_full_name $pin]
    foreach point [get_property $path points] {
        if {[get_full_name [$point pin]] eq $name} {
            return [$point arrival]
        }
    }
    error "path to [get_full_name [get_property $path endpoint]] does not pass $name"
}

# The time from the reset's launch (the synchronizer's output, or rst_n in shift) to a pin on one path, so
# that one transition is compared on both sides without its launch clock or input delay.
proc from_launch {path pin} {
    expr {[point_arrival $path $pin] - [point_arrival $path $::launch]}
}

proc clear_on {path} {
    foreach point [get_property $path points] {
        if {[lsearch -exact $::clears [$point pin]] >= 0} {
            return [get_full_name [$point pin]]
        }
    }
    return ""
}

# The worst paths of one side, for the record.
proc report_paths {channel label side} {
    set paths [find_timing_paths -from $::source -through $::clears -to $::output_ports -path_delay $side \
                   -sort_by_slack -group_path_count 20 -endpoint_path_count 1]
    sta::redirect_string_begin
    sta::report_path_ends $paths
    set text [sta::redirect_string_end]
    puts $channel "path $label begin\n$text\npath $label end"
}

# The first cell with more than one input behind a port, through buffers and inverters.
proc port_gate {port} {
    set net [get_nets [get_full_name $port]]
    for {set depth 0} {$depth < 8} {incr depth} {
        set drivers [get_pins -of_objects $net -filter "direction == output"]
        if {[llength $drivers] != 1} {
            error "port [get_full_name $port]: [llength $drivers] drivers on [get_full_name $net]"
        }
        set inst [get_cells -of_objects $drivers]
        set inputs [get_pins -of_objects $inst -filter "direction == input"]
        if {[llength $inputs] > 1} {
            return [list $inst $inputs]
        }
        set net [get_nets -of_objects [lindex $inputs 0]]
    }
    error "port [get_full_name $port]: no gate within 8 cells"
}

proc reading {name} {
    set channel [open $::out/paths_$name.txt w]
    foreach side {max min} {
        set seen {}
        foreach path [find_timing_paths -from $::source -through $::clears -to $::output_ports -path_delay $side \
                          -sort_by_slack -group_path_count 100000 -endpoint_path_count 1] {
            set port [get_full_name [get_property $path endpoint]]
            if {[dict exists $seen $port]} {
                continue
            }
            set clear [clear_on $path]
            if {$clear eq ""} {
                error "$name $side: the path to $port passes no clear or preset pin"
            }
            set arrival [ns [[lindex [get_property $path points] end] arrival]]
            dict set seen $port 1
            puts [format "port %s %s %s %.4f %s %s %s" $name $side $port [get_property $path slack] $arrival \
                      $clear [get_full_name [get_property $path startpoint]]]
        }
        report_paths $channel "$name $side" $side
        foreach port $::outputs {
            if {![dict exists $seen $port]} {
                puts "none $name $side $port"
            }
        }
    }
    close $channel

    # An output behind a gate that takes the internal reset beside the tree: the reset alone must hold the
    # gate's output constant, and no change through a clear may reach the gate's other inputs before the
    # reset has reached the gate (latest reset against earliest clear change, each timed from the reset's
    # launch). The case analysis and the arcs are switched once for all the gates, since each switch times
    # the block again.
    set gates {}
    foreach port $::gate_port_objects {
        dict set gates [get_full_name $port] [port_gate $port]
    }
    set_case_analysis 0 $::root
    set constants {}
    dict for {port found} $gates {
        lassign $found gate inputs
        dict set constants $port [sta::pin_sim_logic_value [get_pins -of_objects $gate -filter "direction == output"]]
    }
    unset_case_analysis $::root
    sta::set_preset_clr_arcs_enabled 0
    set directs {}
    dict for {port found} $gates {
        lassign $found gate inputs
        set direct {}
        foreach pin $inputs {
            foreach path [find_timing_paths -from $::source -through $pin -to [dict get $::port_objects $port] \
                              -path_delay max] {
                lappend direct $pin [from_launch $path $pin] [get_property $path slack]
            }
        }
        dict set directs $port $direct
    }
    sta::set_preset_clr_arcs_enabled 1
    dict for {port found} $gates {
        lassign $found gate inputs
        set direct [dict get $directs $port]
        if {[llength $direct] != 3} {
            puts "gate $name $port [get_full_name $gate] direct [expr {[llength $direct] / 3}] inputs"
            continue
        }
        lassign $direct reset_pin reset_arrival direct_slack
        set others {}
        foreach pin $inputs {
            if {$pin eq $reset_pin} {
                continue
            }
            set earliest ""
            foreach path [find_timing_paths -from $::source -through $::clears -through $pin \
                              -to [dict get $::port_objects $port] -path_delay min] {
                set earliest [ns [from_launch $path $pin]]
            }
            lappend others [get_full_name $pin] [expr {$earliest eq "" ? "none" : $earliest}]
        }
        puts "gate $name $port [get_full_name $gate] [get_property $gate ref_name] constant [dict get $constants $port]\
              reset [get_full_name $reset_pin] [ns $reset_arrival] direct_slack [format %.4f $direct_slack] others $others"
    }
}

# SIGN-OFF'S READING
reading factor1

# THE CROSSTALK BOUND
# The crosstalk check's judged reading: every coupling at 2 on the late side and 0 on the early side, in
# its copy with the couplings written as 0 taken at the extraction's threshold; the reader's factor is
# checked on the net with the most coupling, as there.
if {[info exists ::env(RC_THRESHOLD_SPEF)]} {
    source [file join [file dirname [info script]] coupling_probe.tcl]
    set threshold $::env(RC_THRESHOLD_SPEF)
    read_spef -max -keep_capacitive_coupling -coupling_reduction_factor 2 $threshold
    read_spef -min -keep_capacitive_coupling -coupling_reduction_factor 0 $threshold
    coupling_probe "$threshold at 2 and 0" [get_nets $::env(RC_PROBE)] $::env(RC_PROBE_GROUND) \
        $::env(RC_PROBE_COUPLING) 2 0
    reading split_threshold
}
puts "session done"
