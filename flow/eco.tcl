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

# NOISE VICTIMS
source $::env(KP_ROOT)/flow/noise_eco.tcl

# HOLD AT THE CROSSTALK BOUND
# The routed repair grounds every coupling capacitance at factor 1, which credits hold with the delay
# that a neighbour switching the same way takes away. Hold is padded at the fast corner as the crosstalk
# bound times it: the early side (launch clock and data) with the couplings at factor 0 and the late side
# (capture clock) at factor 2, while the slow corner keeps factor 1. Couplings under the extraction's
# threshold would count as ground, so the threshold is set low.
# The repair's figures for new wires are estimates, and the routed wires of the changed nets and their
# neighbours couple anew, so the pass is made again on the routed result; a round with nothing to pad
# changes nothing.
for {set round 1} {$round <= $::env(ECO_BOUND_ROUNDS)} {incr round} {
    extract_parasitics -ext_model_file $::env(RCX_RULES) -coupling_threshold $::env(ECO_BOUND_COUPLING_FF)
    set bound_spef $::env(RESULTS_DIR)/6_1_eco_bound.spef
    write_spef $bound_spef
    read_spef -corner slow $bound_spef
    read_spef -corner fast -min -keep_capacitive_coupling -coupling_reduction_factor 0 $bound_spef
    read_spef -corner fast -max -keep_capacitive_coupling -coupling_reduction_factor 2 $bound_spef

    source $::env(KP_ROOT)/flow/coupling_factor.tcl
    check_coupling_factor
    eco_report "bound round $round"
    report_checks -path_delay min -scenes fast -fields {cap} -digits 3

    # Hold buffers of the smallest size drove the through bus's long input nets over the transition limit
    # at the slow corner, so they are one size up, here and in the routed repair.
    set_dont_use sg13g2_buf_1
    set before [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    global_route -start_incremental
    # Noise victims are edited in the first round, so that the hold pass times their new drivers and the
    # round routes them again with its own changes.
    set noise_nets {}
    if {$round == 1} {
        set noise_nets [noise_eco_edits $::env(ECO_NOISE_NETS)]
    }
    # On candidate c2 the repair swapped a buffer beside its driver, an o21ai_1, for a wider delay cell and
    # found room for it 306 um away, so the o21ai_1 drove that wire at 0.83 ns at slow. Existing cells keep
    # their footprint and place; hold is padded with new cells.
    # The new cells' wires are estimated, and once routed two pins into them read 1 ps over the transition
    # limit at slow on candidate c6, so the pass aims under the limit by the flow's slew margin. That alone
    # left the same two pins on c7; candidate c8, with the grid's long via stacks, had none.
    set_max_transition [expr {$::env(ECO_TRANSITION_LIMIT) * (1 - $::env(SLEW_MARGIN) / 100.0)}] [current_design]
    repair_timing -hold -hold_margin $::env(ECO_BOUND_HOLD_MARGIN) -skip_cell_moves -match_cell_footprint
    set_max_transition $::env(ECO_TRANSITION_LIMIT) [current_design]

    # Cells that the repair kept as they were stay where they stand, so that only new and resized cells
    # are placed.
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
            && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    set changed_nets [dict create]
    set changed_cells 0
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
            continue
        }
        incr changed_cells
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
                dict set changed_nets [$net getName] $net
            }
        }
    }
    foreach net $noise_nets {
        dict set changed_nets [$net getName] $net
    }
    dict for {name net} $changed_nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "ECO bound round $round: $changed_cells cells new, resized or moved, [dict size $changed_nets] nets routed again"
    global_route -end_incremental

    # The router writes its report, empty when clean, at the end of each route.
    set drc_report $::env(REPORTS_DIR)/6_1_eco_drc.rpt
    file delete $drc_report
    set route_args [list -output_drc $drc_report -verbose 1]
    detailed_route {*}$route_args
    set antenna_rounds 0
    while {[check_antennas] && $antenna_rounds < 3} {
        repair_antennas
        detailed_route {*}$route_args
        incr antenna_rounds
    }
    set channel [open $drc_report]
    set violations [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
    puts "ECO bound round $round: $violations router violations"
    if {$violations > 0} {
        error "ECO bound: $violations router violations left, see $drc_report"
    }
}

# REPAIR
# The clock-slew round's incremental route takes the fillers out, and on rows without them the routed
# repair cannot fill a one-site gap that it leaves (DPL-0002), so it undoes its round. With the fillers
# laid back first its round was kept on trial t23f, but it took 135 decap cells out of the rows, fixed
# or not, and filled with decap_4 cells, which break rule M1.b after routing. The fillers therefore stay
# out, and hold is closed by the pass above alone.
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
extract_parasitics -ext_model_file $::env(RCX_RULES) -coupling_threshold $::env(ECO_BOUND_COUPLING_FF)
write_spef $::env(RESULTS_DIR)/6_1_eco_after.spef
read_spef $::env(RESULTS_DIR)/6_1_eco_after.spef
eco_report after
report_checks -path_delay min -scenes fast -format full_clock_expanded -digits 3
read_spef -corner fast -min -keep_capacitive_coupling -coupling_reduction_factor 0 $::env(RESULTS_DIR)/6_1_eco_after.spef
read_spef -corner fast -max -keep_capacitive_coupling -coupling_reduction_factor 2 $::env(RESULTS_DIR)/6_1_eco_after.spef
eco_report "bound after"
report_checks -path_delay min -scenes fast -fields {cap} -digits 3
check_antennas

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
