foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
}
read_verilog $::env(HANDOFF_NETLIST)
link_design kingpost
read_spef $::env(HANDOFF_SPEF)
read_sdc -echo $::env(HANDOFF_SDC)

# Sign-off's timer settings, which no SDC carries.
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

set_cmd_units -time ns
report_parasitic_annotation
puts "worst setup [format %.6f [expr {[sta::worst_slack_cmd max] * 1e9}]]"
puts "worst hold [format %.6f [expr {[sta::worst_slack_cmd min] * 1e9}]]"
report_checks -path_delay max -digits 4
report_checks -path_delay min -digits 4
