# LOAD
foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
}
if {[info exists ::env(HANDOFF_VERILOG)]} {
    read_verilog $::env(HANDOFF_VERILOG)
    link_design $::env(HANDOFF_TOP)
} else {
    read_db $::env(HANDOFF_ODB)
    read_spef $::env(HANDOFF_SPEF)
}
read_sdc $::env(HANDOFF_SDC)

# MODEL
set corner $::env(HANDOFF_CORNER)
write_timing_model -library_name kingpost_$corner -cell_name kingpost $::env(HANDOFF_OUT)

# PORT TIMING
# The model's checks hold the block's derates but no clock uncertainty or port delay, and its delays hold
# no derate, which the top level applies itself. The ports are timed here the same way, from a clock
# edge at the clock port and with ideal slews, for scripts/handoff_liberty_check.py to compare.
set clock [get_clocks clk]
set period [get_property $clock period]
set data_inputs [lmap port [all_inputs] { if {[get_full_name $port] eq "clk"} continue; set port }]
unset_clock_uncertainty -setup -hold $clock
unset_input_delay -clock $clock $data_inputs
set_input_delay 0 -clock $clock $data_inputs

# A Liberty check cannot hold a max delay that ignores the clock latency (rst_n), and the model writes
# the plain setup check there, so the ports are timed without such exceptions too.
unset_path_exceptions -setup -from $data_inputs

set out [open $::env(HANDOFF_PORTS) w]
puts $out "period\t$period"

proc worst {paths} {
    set found ""
    foreach path $paths {
        set slack [get_property $path slack]
        if {$found eq "" || $slack < $found} {
            set found $slack
        }
    }
    return $found
}

foreach port $data_inputs {
    set name [get_full_name $port]
    foreach edge {rise fall} {
        set setup [worst [find_timing_paths -${edge}_from $port -path_delay max]]
        if {$setup ne ""} {
            puts $out "setup\t$name\t$edge\t[expr {$period - $setup}]"
        }
        set hold [worst [find_timing_paths -${edge}_from $port -path_delay min]]
        if {$hold ne ""} {
            puts $out "hold\t$name\t$edge\t[expr {-$hold}]"
        }
    }
}

# Outputs without a load of their own, so that each arc is read at the first point of the model's
# load axis, which is the port's own net.
unset_timing_derate
set_load 0 [all_outputs]
unset_output_delay -clock $clock [all_outputs]
set_output_delay 0 -clock $clock [all_outputs]
foreach port [all_outputs] {
    set name [get_full_name $port]
    foreach edge {rise fall} {
        foreach {side kind} {max late min early} {
            set arrival ""
            foreach path [find_timing_paths -${edge}_to $port -path_delay $side] {
                set time [get_property $path arrival]
                if {$arrival eq "" || ($side eq "max" ? $time > $arrival : $time < $arrival)} {
                    set arrival $time
                }
            }
            if {$arrival ne ""} {
                puts $out "$kind\t$name\t$edge\t$arrival"
            }
        }
    }
}
close $out
