lassign $argv out_dir sdc_file
set sources [lrange $argv 2 end]
file mkdir $out_dir

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macros {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}

# LIBRARIES
set_thread_count [expr {[info exists ::env(SYNTH_THREADS)] ? $::env(SYNTH_THREADS) : 8}]
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
    read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
}
flow_source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

# Scan twins, latches and the plain clock gate stay out, so that every flop has a
# scan twin for the later swap and every inferred gate has a test enable.
set_dont_use {sg13g2_sdfrbp_* sg13g2_sdfrbpq_* sg13g2_dlh* sg13g2_dll* sg13g2_lgcp_1
              sg13g2_sighold sg13g2_antennanp sg13g2_fill_* sg13g2_decap_* sg13g2_ebufn_* sg13g2_einvn_*}
set_tie_cells -per_port -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}
set_port_buffer sg13g2_buf_1

# READ
# The reset synchronizer is built as a module of its own, so that its test-mode bypass stays one
# multiplexer cell. Flattened, the bypass got a consensus term on rst_n that the functional mode's
# case analysis cannot cut, and every register then counted as reached by the raw reset.
set_keep_hierarchy -ports kp_reset_sync
read_rtl -top kingpost -ignore_assertions {*}$sources

# REGISTERS
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_tap_names
set_clock_gating -cells sg13g2_slgcp_1 -min_bits 4 -max_bits 16

# SYNTHESIS
set_layout_estimate -figures {}
set ::env(KINGPOST_MODE) func
read_sdc -read_dir /opt/signoff $sdc_file
# The reset's bound and its dropped removal check stand for layout and sign-off. gatesyn keeps
# a multiplexer on every enable that an excepted path or an untimed input reaches, and rst_n and
# test_mode reach the stream enables through the test-mode reset bypass, so here the exceptions
# are taken back and both count as inputs timed from the clock edge.
unset_path_exceptions -setup -from [get_ports rst_n]
unset_path_exceptions -hold -from [get_ports rst_n]
set_input_delay -clock clk 0 [get_ports {rst_n test_mode}]
# The two-cycle read of the 512x64 memories is taken back as well: with that exception gatesyn inferred
# 16 clock gates for 128 bits, against 516 for 3,907 without it, and built 36,547 cells against 28,592.
set read_outputs [get_pins {u_slot0.u_mem/A_DOUT[*] u_slot1.u_mem/A_DOUT[*] u_rep0.u_mem/A_DOUT[*]
                            u_rep1.u_mem/A_DOUT[*] u_rep2.u_mem/A_DOUT[*] u_rep3.u_mem/A_DOUT[*]}]
set capture_registers [get_cells {u_repsum.capture_slot0* u_repsum.capture_slot1* u_repsum.capture_replica*}]
unset_path_exceptions -setup -through $read_outputs -to $capture_registers
unset_path_exceptions -hold -through $read_outputs -to $capture_registers
synthesize -stages $out_dir/stages
write_hints $out_dir/hints

# RESULTS
write_netlist -flat $out_dir/kingpost.v
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_design_area > $out_dir/area.txt
report_estimate > $out_dir/estimate.txt
report_self_check > $out_dir/self_check.txt
write_register_record $out_dir/registers.tsv
