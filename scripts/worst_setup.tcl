foreach lib $::env(SETUP_LIBS) {
    read_liberty $lib
}
read_verilog $::env(SETUP_NETLIST)
link_design kingpost

# The parasitics come ahead of the constraints, whose port budgets take the mean clock arrival at the
# port registers when they are read.
read_spef $::env(SETUP_SPEF)
set clock_tree_built 1
read_sdc $::env(SETUP_SDC)

# Sign-off's timer settings, which no SDC carries.
set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

set_cmd_units -time ns
report_parasitic_annotation
puts "worst setup [format %.6f [expr {[sta::worst_slack_cmd max] * 1e9}]]"
set path [lindex [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1] 0]
puts "worst path [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]"
report_checks -path_delay max -digits 4
