# CONSTRAINTS ON THE ROUTED BLOCK
set ::clock_tree_built 1
read_sdc $::env(KINGPOST_SDC)
# The sign-off's slow corner scales the extracted capacitance by 1.12, which this stage's nominal
# extraction does not, so data transitions are repaired to the limit divided by that.
set_max_transition $::env(ECO_TRANSITION_LIMIT) [current_design]
set_max_transition -data_path $::env(ECO_TRANSITION_LIMIT) [get_clocks clk]
set_routing_layers -signal $::env(ECO_ROUTING_LAYERS)

# REPORT
# The worst setup slack over both corners is the slow corner's, and the worst hold the fast one's.
proc eco_report {label} {
    set microns [[ord::get_db_tech] getDbUnitsPerMicron]
    set area 0
    set cells 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isFiller] || [$master getType] eq "CORE_WELLTAP"} {
            continue
        }
        incr cells
        set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    }
    puts "ECO $label: cells $cells, area [format %.0f [expr {$area / double($microns * $microns)}]] um2"
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
    report_tns -max -digits 3
    report_tns -min -digits 3
}

# PARASITICS BEFORE
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_1_eco_before.spef
read_spef $::env(RESULTS_DIR)/6_1_eco_before.spef
eco_report before
report_checks -path_delay min -scenes fast -format full_clock_expanded -digits 3
report_checks -path_delay max -scenes slow -digits 3

# DECAP
# The router's edits on a routed block take out every filler that is neither fixed nor dont_touch,
# decap cells too, and the fill laid after the repair is plain, so the decap cells are held.
set decap_cells [get_cells -quiet -filter "ref_name =~ sg13g2_decap_*" *]
set_dont_touch $decap_cells
puts "ECO holds [llength $decap_cells] decap cells"

# CLOCK SLEW
# Tree cells that leave a clock pin over the aim on the extracted block are made larger, before the
# timing repair, so that the repair sees the final tree.
source $::env(ECO_CLOCK_TCL)

# REPAIR
source $::env(ECO_REPAIR_TCL)

# CLOCK SLEW AFTER THE REPAIR
# Only reported: the clock-slew check (make clock-slew) judges the final layout at every corner.
extract_parasitics -ext_model_file $::env(RCX_RULES)
clock_slew_round_report $::env(ECO_CLOCK_SLEW_AIM)

# FILL
# The repair lays fill cells again around what it changed; any gap that it left is filled here.
filler_placement $::env(ECO_FILL_CELLS)
global_connect
check_placement

# PARASITICS AFTER
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_1_eco_after.spef
read_spef $::env(RESULTS_DIR)/6_1_eco_after.spef
eco_report after
report_checks -path_delay min -scenes fast -format full_clock_expanded -digits 3
check_antennas

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
