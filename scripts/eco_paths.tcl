# NEW PATHS OF THE ECO
# Setup and hold of the paths into and out of the ECO's nets, at one corner and mode, with the
# sign-off's extraction.
foreach lib $::env(ECO_LIBS) {
    read_liberty $lib
}
read_verilog $::env(ECO_NETLIST)
link_design kingpost
set clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_operating_conditions -analysis_type on_chip_variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
read_spef $::env(ECO_SPEF)

set label "$::env(ECO_CORNER) $::env(KINGPOST_MODE)"
set ends [get_pins -quiet $::env(ECO_ENDS)]
if {[llength $ends] == 0} {
    puts "error: $label: no end pin matches $::env(ECO_ENDS)"
    exit 1
}
foreach delay {max min} {
    foreach end $ends {
        set paths [find_timing_paths -path_delay $delay -to $end -group_path_count 1]
        if {[llength $paths] == 0} {
            puts "error: $label: no $delay path to [get_full_name $end]"
            exit 1
        }
        set path [lindex $paths 0]
        puts [format "%s %s: %s -> %s slack %.3f ns" $label $delay [get_full_name [get_property $path startpoint]] \
            [get_full_name $end] [get_property $path slack]]
    }
}
