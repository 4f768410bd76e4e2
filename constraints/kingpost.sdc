# MODE
set mode func
if {[info exists ::env(KINGPOST_MODE)]} {
    set mode $::env(KINGPOST_MODE)
}
if {$mode ni {func shift flow}} {
    error "KINGPOST_MODE must be func, shift or flow, not $mode"
}

# CLOCK
# 140 MHz. KINGPOST_PERIOD times the same layout at another period, such as the 115 MHz grade's 8.695 ns.
if {$mode in {func flow}} {
    set period 7.142
    if {[info exists ::env(KINGPOST_PERIOD)]} {
        set period $::env(KINGPOST_PERIOD)
    }
} else {
    set period 40.0
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.26 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# OPERATING MODE
if {$mode eq "func"} {
    # Functional mode: scan shift is off, so the scan flops load their functional data and the clock gates follow their enables.
    set_case_analysis 0 [get_ports scan_en]
    # Functional mode: the reset synchronizer is in use and its test-mode bypass is off.
    set_case_analysis 0 [get_ports test_mode]
} elseif {$mode eq "shift"} {
    # Shift mode: test mode bypasses the reset synchronizer; scan_en stays free so that its tree is timed.
    set_case_analysis 1 [get_ports test_mode]
}
# The layout's own mode holds neither scan_en nor test_mode, so that repair buffers both trees and pads
# the hold of the shift paths at the functional clock. Sign-off times func and shift alone.

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
if {$mode eq "flow" && [info exists ::clock_tree_built] && $::clock_tree_built} {
    # The layout closes with the busy-cycle supply droop on its data paths, so that the slow corner still
    # meets with the drop that the plan allows (KINGPOST_DROOP_DERATE, set by the flow's configuration).
    # Placement is timed without it: timing-driven placement under the derate spread the gated groups'
    # registers, and the tree grew from 1,075 to 1,245 cells and 0.2 ns later.
    set_timing_derate -late [expr {1.05 * $::env(KINGPOST_DROOP_DERATE)}] -cell_delay -data
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_max_fanout 8 [current_design]

# TRANSITIONS
# Derived in the plan from the period and the Liberty's characterized range. Timing tools do not
# report the clock-path limit, so the clock-slew check of make signoff measures it on the layout.
set_max_transition 0.71 [current_design]
set_max_transition -data_path 0.71 [get_clocks clk]
set_max_transition -clock_path 0.15 [get_clocks clk]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# The outside sender's clock has our tree's latency, about 1.9 ns at slow, which the top level's droop
# stretches while our capture edge may come after the droop has passed. The layout closes the inputs with
# that much more of their budget (KINGPOST_DROOP_INPUT_MARGIN, set by the flow's configuration).
set ::kingpost_input_margin 0.0
if {$mode eq "flow" && [info exists ::clock_tree_built] && $::clock_tree_built
    && [info exists ::env(KINGPOST_DROOP_INPUT_MARGIN)]} {
    set ::kingpost_input_margin $::env(KINGPOST_DROOP_INPUT_MARGIN)
}

proc budget {outside direction max ports} {
    if {$direction eq "in"} {
        set_input_delay {*}$outside -max [expr {$max + $::kingpost_input_margin}] $ports
        set_input_delay {*}$outside -min 0.0 $ports
    } else {
        set_output_delay {*}$outside -max $max $ports
        set_output_delay {*}$outside -min 0.0 $ports
    }
}

if {$mode in {func flow}} {
    # samples
    budget $outside in 4.8 [get_ports {smp_tdata[*] smp_tvalid smp_tlast}]
    budget $outside out 4.8 [get_ports smp_tready]

    # decisions and configuration
    budget $outside in 3.5 [get_ports {dec_tdata[*] dec_tvalid dec_tlast}]
    budget $outside out 3.5 [get_ports dec_tready]

    # taps
    budget $outside out 3.5 [get_ports {tap_tdata[*] tap_tvalid tap_tlast}]
    budget $outside in 3.5 [get_ports tap_tready]

    # through bus
    budget $outside in 3.9 [get_ports {soft_in_data[*] soft_in_valid}]
    budget $outside out 3.9 [get_ports {soft_out_data[*] soft_out_valid}]

    # scan, at a quarter of the period
    budget $outside in [expr {0.25 * $period}] [get_ports {scan_en scan_in[*]}]
    budget $outside out [expr {0.25 * $period}] [get_ports {scan_out[*]}]
} else {
    # every port at a quarter of the shift period
    budget $outside in 10.0 [get_ports {smp_tdata[*] smp_tvalid smp_tlast dec_tdata[*] dec_tvalid dec_tlast tap_tready
                                         soft_in_data[*] soft_in_valid scan_en test_mode scan_in[*] rst_n}]
    budget $outside out 10.0 [all_outputs]
}

# 512X64 READ
# A 512x64 macro's output changes only on a read, no such macro is accessed in the cycle after a read, and
# its capture registers load only at the second edge after the read (RTL assertions in kingpost and
# kp_repsum, run in every bench run). So setup of the read is checked at the second edge, and hold stays at
# the read edge. In shift mode the read closes in one 40 ns cycle and keeps the default check.
if {$mode in {func flow}} {
    set read_outputs [get_pins {u_slot0.u_mem/A_DOUT[*] u_slot1.u_mem/A_DOUT[*] u_rep0.u_mem/A_DOUT[*]
                                u_rep1.u_mem/A_DOUT[*] u_rep2.u_mem/A_DOUT[*] u_rep3.u_mem/A_DOUT[*]}]
    set capture_registers [get_cells {u_repsum.capture_slot0* u_repsum.capture_slot1* u_repsum.capture_replica*}]
    # The hand-off writer reads these lines with the queries as text, which has no count.
    if {![catch {llength $read_outputs} outputs] && ![catch {llength $capture_registers} registers]
        && ($outputs != 384 || $registers != 352)} {
        error "512x64 read: $outputs macro outputs and $registers capture registers, not 384 and 352"
    }
    # Two cycles from the read edge to the capture edge, for these paths alone.
    set_multicycle_path 2 -setup -through $read_outputs -to $capture_registers
    # Hold of the same paths at the read edge, as without the line above.
    set_multicycle_path 1 -hold -through $read_outputs -to $capture_registers
}

# RESET
if {$mode in {func flow}} {
    # rst_n is asynchronous to clk, so its paths are bounded by length alone, to one period. The bound also
    # covers the paths through the test-mode bypass, which test_mode holds off but which the case analysis
    # leaves timed where the bypass is built of gates.
    set_max_delay $period -ignore_clock_latency -from [get_ports rst_n]
}
if {$mode eq "func"} {
    # rst_n is asynchronous to clk: removal at the synchronizer is not a timing check.
    set_false_path -hold -from [get_ports rst_n]
}
if {$mode eq "flow"} {
    # In shift mode the tester drives rst_n from the clock edge, so the layout's mode pads its hold as shift
    # mode times it.
    set_input_delay {*}$outside -min 0.0 [get_ports rst_n]
}
