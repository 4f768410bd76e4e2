foreach lib $::env(DROOP_LIBS) {
    read_liberty $lib
}
read_verilog $::env(DROOP_NETLIST)
link_design kingpost

# The parasitics come ahead of the constraints, whose port budgets take the mean clock arrival at the
# port registers when they are read.
read_spef $::env(DROOP_SPEF)
set clock_tree_built 1
read_sdc $::env(DROOP_SDC)

# Sign-off's timer settings, which no SDC carries.
set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
set_cmd_units -time ns

set check $::env(DROOP_CHECK)
puts "underated $check [format %.4f [expr {[sta::worst_slack_cmd $check] * 1e9}]]"

# OCV FACTORS
# An instance's own derate replaces the global one, so the constraints' cell factors are read back from the
# timer and carried into every instance's factor.
set written [file tempfile written_sdc .sdc]
close $written
write_sdc -no_timestamp $written_sdc
set ocv [dict create]
set channel [open $written_sdc]
foreach line [split [read $channel] \n] {
    # The tool writes one line for cells and nets where their factors agree.
    if {[regexp {^set_timing_derate\s+(?:-cell_delay\s+)?-(early|late)\s+([0-9.eE+-]+)\s*$} $line -> edge value]} {
        dict set ocv $edge $value
    }
}
close $channel
file delete $written_sdc
if {![dict exists $ocv early] || ![dict exists $ocv late]} {
    error "the constraints give no global early and late cell derate"
}
set early [dict get $ocv early]
set late [dict get $ocv late]
puts "ocv cell derates: early $early, late $late"

# SUPPLY DERATES
# Setup: every cell late, and the capture clock's cells early, by the same factor, because the droop of a
# busy cycle repeats in the next one and does not spare the capturing edge. Hold: only clock cells, on
# both branches, and the data path keeps its plain factors.
set channel [open $::env(DROOP_BINS)]
set derated 0
while {[gets $channel line] >= 0} {
    lassign [split $line \t] drop factor names
    set cells [get_cells -quiet $names]
    if {[llength $cells] != [llength $names]} {
        error "bin $drop mV: [llength $names] names but [llength $cells] cells found"
    }
    if {$check eq "max"} {
        set_timing_derate -cell_delay -late [expr {$late * $factor}] $cells
        set_timing_derate -cell_delay -early -clock [expr {$early * $factor}] $cells
    } else {
        set_timing_derate -cell_delay -early -clock [expr {$early * $factor}] $cells
        set_timing_derate -cell_delay -late -clock [expr {$late * $factor}] $cells
    }
    incr derated [llength $cells]
}
close $channel
set total [llength [get_cells *]]
if {$derated != $total} {
    error "$derated of the design's $total instances derated"
}
puts "derated instances $derated"
puts "derated $check [format %.4f [expr {[sta::worst_slack_cmd $check] * 1e9}]]"

# WORST PATHS
foreach path [find_timing_paths -path_delay $check -sort_by_slack -group_path_count $::env(DROOP_PATHS) \
                  -endpoint_path_count 1] {
    puts "path [format %+.3f [get_property $path slack]] ns [get_full_name [get_property $path startpoint]] to [get_full_name [get_property $path endpoint]]"
}
report_checks -path_delay $check -digits 4 -format full_clock_expanded
