foreach lib $::env(DROOP_LIBS) {
    read_liberty $lib
}
read_verilog $::env(DROOP_NETLIST)
link_design kingpost

# The parasitics come ahead of the constraints, whose port budgets take the mean clock arrival at the
# port registers when they are read, and are read again after them, as sign-off does.
set spef $::env(DROOP_SPEF)
set late_factor $::env(DROOP_COUPLING_LATE)
set early_factor $::env(DROOP_COUPLING_EARLY)
read_spef $spef
set clock_tree_built 1
read_sdc $::env(DROOP_SDC)

# Sign-off's timer settings, which no SDC carries.
set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
set_cmd_units -time ns

# The reader applies a coupling factor other than 0 only where it keeps the coupling capacitors, and ignores
# it silently otherwise, so each reading is checked on the net with the most coupling.
if {$late_factor == 1 && $early_factor == 1} {
    read_spef $spef
} else {
    read_spef -max -keep_capacitive_coupling -coupling_reduction_factor $late_factor $spef
    read_spef -min -keep_capacitive_coupling -coupling_reduction_factor $early_factor $spef
}

# NETLIST AND EXTRACTION
# A net with loads but no parasitics means an extraction of another layout. Dangling outputs (spare cells,
# unused memory outputs) have none.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set unannotated [sta::redirect_string_end]
set loaded {}
foreach line [split $unannotated \n] {
    if {![regexp {^\s+(\S+)$} $line -> name]} {
        continue
    }
    set driver [get_pins -quiet $name]
    if {$driver eq ""} {
        set driver [get_ports -quiet $name]
    }
    set net [expr {$driver eq "" ? "" : [get_nets -quiet -of_objects $driver]}]
    if {$driver eq "" || ($net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0)} {
        lappend loaded $name
    }
}
puts "unannotated loaded nets [llength $loaded][expr {[llength $loaded] ? ", such as [lrange $loaded 0 2]" : ""}]"

source [file join [file dirname [info script]] coupling_probe.tcl]
coupling_probe droop [get_nets $::env(DROOP_PROBE)] $::env(DROOP_PROBE_GROUND) $::env(DROOP_PROBE_COUPLING) \
    $late_factor $early_factor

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
# Setup: every cell late by the factor of its own drop, and the capture clock's cells early by that of their
# drop in the following cycle, which the load's alternation makes lighter. Hold: only clock cells, on both
# branches, by their own drop, and the data path keeps its plain factors.
set all_cells [get_cells *]
set total [llength $all_cells]
proc apply_droop_derates {check ocv total} {
    foreach {edge variable} {late DROOP_LATE_BINS early DROOP_EARLY_BINS} {
        set channel [open $::env($variable)]
        set derated 0
        while {[gets $channel line] >= 0} {
            lassign [split $line \t] drop factor names
            set cells [get_cells -quiet $names]
            if {[llength $cells] != [llength $names]} {
                error "$edge bin $drop mV: [llength $names] names but [llength $cells] cells found"
            }
            set value [expr {[dict get $ocv $edge] * $factor}]
            if {$check eq "max" && $edge eq "late"} {
                set_timing_derate -cell_delay -late $value $cells
            } else {
                set_timing_derate -cell_delay -$edge -clock $value $cells
            }
            incr derated [llength $cells]
        }
        close $channel
        if {$derated != $total} {
            error "$derated of the design's $total instances derated $edge"
        }
    }
}
apply_droop_derates $check $ocv $total
puts "derated instances $total"
puts "derated $check [format %.4f [expr {[sta::worst_slack_cmd $check] * 1e9}]]"

# WORST PATHS
# A path object does not outlive the next report, so the worst one's ends are kept as pins.
set worst ""
foreach path [find_timing_paths -path_delay $check -sort_by_slack -group_path_count $::env(DROOP_PATHS) \
                  -endpoint_path_count 1] {
    if {$worst eq ""} {
        set worst $path
        set from [get_property $path startpoint]
        set to [get_property $path endpoint]
    }
    puts "path [format %+.3f [get_property $path slack]] ns [get_full_name [get_property $path startpoint]] to [get_full_name [get_property $path endpoint]]"
}
report_checks -path_delay $check -digits 4 -format full_clock_expanded

# WORST SETUP PATH, DERATED AND NOT
# The same start and end are timed again with every instance back at the global factors.
if {$check eq "max"} {
    puts "composition derated begin"
    report_checks -path_delay max -from $from -to $to -digits 4 -format full_clock_expanded -fields {input_pin}
    puts "composition derated end"
    set_timing_derate -cell_delay -late $late $all_cells
    set_timing_derate -cell_delay -early -clock $early $all_cells
    puts "restored max [format %.4f [expr {[sta::worst_slack_cmd max] * 1e9}]]"
    puts "composition underated begin"
    report_checks -path_delay max -from $from -to $to -digits 4 -format full_clock_expanded -fields {input_pin}
    puts "composition underated end"
}

# RECONVERGENCE CREDIT
# The timer credits a path with the gap between the late and the early arrival at the last clock pin that
# launch and capture share. Derated, that gap also holds the droop of the launch side, which need not last to
# the capture edge, so only the OCV factors' share may be credited. Every path within DROOP_CREDIT_SPAN of the
# worst is timed with no credit, and gets back the credit that the OCV factors alone give it.
apply_droop_derates $check $ocv $total
set ::sta_crpr_enabled 0
set bare [expr {[sta::worst_slack_cmd $check] * 1e9}]
puts "bare $check [format %.4f $bare]"
set pairs {}
foreach path [find_timing_paths -path_delay $check -sort_by_slack -slack_max [expr {$bare + $::env(DROOP_CREDIT_SPAN)}] \
                  -group_path_count 100000 -endpoint_path_count $::env(DROOP_CREDIT_PATHS) -unique_paths_to_endpoint] {
    lappend pairs [list [get_property $path startpoint] [get_property $path endpoint] [get_property $path slack]]
}
set ::sta_crpr_enabled 1
set_timing_derate -cell_delay -late $late $all_cells
if {$check eq "max"} {
    set_timing_derate -cell_delay -early -clock $early $all_cells
} else {
    set_timing_derate -cell_delay -early $early $all_cells
}
set credited {}
foreach pair $pairs {
    lassign $pair from to slack
    sta::redirect_string_begin
    report_checks -path_delay $check -from $from -to $to -digits 4 -format full_clock_expanded
    set text [sta::redirect_string_end]
    if {![regexp {slack \((?:MET|VIOLATED)\)} $text]} {
        error "no path from [get_full_name $from] to [get_full_name $to] with the OCV factors alone"
    }
    set credit 0.0
    regexp -line {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock reconvergence pessimism} $text -> credit
    lappend credited [list [expr {$slack + abs($credit)}] $slack [expr {abs($credit)}] [get_full_name $from] [get_full_name $to]]
}
if {![llength $credited]} {
    error "no path within $::env(DROOP_CREDIT_SPAN) ns of the worst with no credit"
}
set credited [lsort -real -index 0 $credited]
puts "credited $check [format %.4f [lindex $credited 0 0]] over [llength $credited] paths"
foreach row [lrange $credited 0 [expr {$::env(DROOP_PATHS) - 1}]] {
    lassign $row judged slack credit from to
    puts "credited path [format %+.3f $judged] ns $from to $to (no credit [format %+.3f $slack], OCV credit [format %.3f $credit])"
}
