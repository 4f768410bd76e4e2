# FUNCTIONAL ECO ON THE SPARE CELLS
# Runs as the fill step's hook of the ECO's flow variant, on the released routed block. Every cell
# keeps its master and place: the new logic of ECO_PLAN is wired onto spare cells, and only the nets
# whose pins changed are routed again.
source $::env(ECO_PLAN)
set ::clock_tree_built 1
read_sdc $::env(KINGPOST_SDC)
set_routing_layers -signal $::env(ECO_ROUTING_LAYERS)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

proc eco_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc eco_distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc eco_net {block name} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "eco: net $name of the plan is not in the database"
    }
    return $net
}

# Where a net's logic lies: the mean of its driver and loads.
proc eco_net_place {net} {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$net getITerms] {
        lassign [eco_centre [$iterm getInst]] x y
        incr sum_x $x
        incr sum_y $y
        incr count
    }
    if {$count == 0} {
        error "eco: net [$net getName] has no pins"
    }
    return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# FREE SPARES
set free {}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && ![string match *_tie* [$inst getName]]} {
        dict lappend free [[$inst getMaster] getName] $inst
    }
}
set spare_flop_master sg13g2_dfrbp_1

# ANCHORS
# A cell's anchor is the mean place of the existing nets and registers that it joins; cells joined
# only to new wires take the mean of their neighbours' anchors.
set fixed {}
set links {}
foreach entry $eco_cells {
    lassign $entry name master pins
    set points {}
    foreach {pin signal} $pins {
        lassign [split $signal :] kind target
        set target [join [lrange [split $signal :] 1 end] :]
        switch $kind {
            net {
                lappend points [eco_net_place [eco_net $block $target]]
            }
            d {
                if {[lsearch -exact $eco_registers $target] < 0} {
                    set register [$block findInst $target]
                    if {$register eq "NULL"} {
                        error "eco: register $target of the plan is not in the database"
                    }
                    lappend points [eco_centre $register]
                }
                dict lappend links $name "reg:$target"
                dict lappend links "reg:$target" $name
            }
            q {
                dict lappend links $name "reg:$target"
                dict lappend links "reg:$target" $name
            }
            wire {
                dict lappend links "wire:$target" $name
            }
        }
    }
    dict set fixed $name $points
}
foreach register $eco_registers {
    dict set fixed "reg:$register" {}
}
foreach {wire cells} [dict filter $links key wire:*] {
    foreach a $cells {
        foreach b $cells {
            if {$a ne $b} {
                dict lappend links $a $b
            }
        }
    }
}
set anchors {}
set core [$block getCoreArea]
set middle [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
dict for {node points} $fixed {
    dict set anchors $node $middle
}
for {set round 0} {$round < 30} {incr round} {
    set next {}
    dict for {node points} $fixed {
        set all $points
        if {[dict exists $links $node]} {
            foreach neighbour [lsort -unique [dict get $links $node]] {
                if {[dict exists $anchors $neighbour]} {
                    lappend all [dict get $anchors $neighbour]
                }
            }
        }
        set sum_x 0
        set sum_y 0
        foreach point $all {
            set sum_x [expr {$sum_x + [lindex $point 0]}]
            set sum_y [expr {$sum_y + [lindex $point 1]}]
        }
        if {[llength $all] > 0} {
            dict set next $node [list [expr {$sum_x / [llength $all]}] [expr {$sum_y / [llength $all]}]]
        } else {
            dict set next $node [dict get $anchors $node]
        }
    }
    set anchors $next
}

# SPARE CHOICE
# The nearest free spare of the cell's kind to its anchor, the registers first.
proc eco_take {free_name master anchor} {
    upvar $free_name free
    if {![dict exists $free $master]} {
        error "eco: no spare $master left"
    }
    set best ""
    set best_distance 0
    foreach inst [dict get $free $master] {
        set distance [eco_distance [eco_centre $inst] $anchor]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "eco: no spare $master left"
    }
    set rest {}
    foreach inst [dict get $free $master] {
        if {$inst ne $best} {
            lappend rest $inst
        }
    }
    dict set free $master $rest
    return $best
}

set chosen {}
set uses {}
foreach register $eco_registers {
    dict set chosen "reg:$register" [eco_take free $spare_flop_master [dict get $anchors "reg:$register"]]
}
foreach entry $eco_cells {
    lassign $entry name master
    dict set chosen $name [eco_take free $master [dict get $anchors $name]]
}

# WIRING
set touched {}
set new_nets {}
proc eco_new_net {block name} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
    }
    return $net
}

# The spares' tie nets are dont_touch, so each is released for the change and held again.
proc eco_reconnect {iterm net} {
    upvar touched touched
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        dict set touched [$old getName] 1
        set held [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $held
    }
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $held
    dict set touched [$net getName] 1
}

proc eco_safe {name} {
    return [regsub -all {[^A-Za-z0-9_]} $name _]
}

# Nearest net of a tree level with room for one more sink.
proc eco_leaf {block pattern place limit} {
    set best ""
    set best_distance 0
    foreach net [$block getNets] {
        if {![string match $pattern [$net getName]]} {
            continue
        }
        set driver ""
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] || [[$iterm getMTerm] getIoType] eq "OUTPUT"} {
                set driver [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {$driver eq "" || $loads >= $limit} {
            continue
        }
        set distance [eco_distance [eco_centre $driver] $place]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "eco: no net $pattern with fewer than $limit sinks"
    }
    return $best
}

# The spare flop takes the new register's name from synthesis, so that equivalence pairs the two.
foreach register $eco_registers register_name $eco_register_names {
    set flop [dict get $chosen "reg:$register"]
    $flop setDoNotTouch 0
    puts "eco: [$flop getName] renamed $register_name"
    lappend uses [list [$flop getName] $register_name "register $register"]
    $flop rename $register_name
    set prefix "eco_[eco_safe $register]"
    set place [eco_centre $flop]
    eco_reconnect [$flop findITerm D] [eco_new_net $block ${prefix}_d]
    eco_reconnect [$flop findITerm Q] [eco_new_net $block ${prefix}_q]
    set clock [eco_leaf $block $::env(ECO_CLOCK_LEAVES) $place 8]
    set reset [eco_leaf $block $::env(ECO_RESET_LEAVES) $place 8]
    eco_reconnect [$flop findITerm CLK] $clock
    eco_reconnect [$flop findITerm RESET_B] $reset
    $flop setDoNotTouch 1
    puts "eco: register $register on [$flop getName] at [eco_centre $flop], clock [$clock getName], reset [$reset getName]"
}

# TAPS ON EXISTING NETS
# A new load far from an existing net's driver would slow the net for its old loads, so the net is
# tapped by a spare buffer next to its driver, which then drives the new loads.
set tap_distance [expr {round($::env(ECO_TAP_DISTANCE) * $units)}]
set taps {}
foreach entry $eco_cells {
    lassign $entry name master pins
    foreach {pin signal} $pins {
        lassign [split $signal :] kind
        if {$kind ne "net"} {
            continue
        }
        set target [join [lrange [split $signal :] 1 end] :]
        set net [eco_net $block $target]
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            error "eco: net $target has no driving cell"
        }
        if {[eco_distance [eco_centre $driver] [eco_centre [dict get $chosen $name]]] <= $tap_distance} {
            continue
        }
        if {![dict exists $taps $target]} {
            set buffer [eco_take free sg13g2_buf_2 [eco_centre $driver]]
            $buffer setDoNotTouch 0
            set tapped [eco_new_net $block "eco_tap_[eco_safe $target]"]
            eco_reconnect [$buffer findITerm A] $net
            eco_reconnect [$buffer findITerm X] $tapped
            $buffer setDoNotTouch 1
            dict set taps $target $tapped
            lappend uses [list [$buffer getName] [$buffer getName] "tap of $target"]
            puts "eco: $target tapped by [$buffer getName] at [eco_centre $buffer], [eco_distance [eco_centre $driver] [eco_centre $buffer]] units from [$driver getName]"
        }
    }
}

foreach entry $eco_cells {
    lassign $entry name master pins
    set inst [dict get $chosen $name]
    $inst setDoNotTouch 0
    foreach {pin signal} $pins {
        set kind [lindex [split $signal :] 0]
        set target [join [lrange [split $signal :] 1 end] :]
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "eco: [$inst getName] has no pin $pin"
        }
        switch $kind {
            net {
                set net [eco_net $block $target]
                if {[dict exists $taps $target]} {
                    set net [dict get $taps $target]
                }
            }
            wire {
                set net [eco_new_net $block "eco_[eco_safe $target]"]
            }
            q {
                set net [eco_new_net $block "eco_[eco_safe $target]_q"]
            }
            d {
                if {[lsearch -exact $eco_registers $target] >= 0} {
                    set net [eco_new_net $block "eco_[eco_safe $target]_d"]
                } else {
                    set net [eco_new_net $block "eco_[eco_safe $target]_d"]
                    set register [$block findInst $target]
                    $register setDoNotTouch 0
                    eco_reconnect [$register findITerm D] $net
                }
            }
        }
        eco_reconnect $iterm $net
    }
    $inst setDoNotTouch 1
    lappend uses [list [$inst getName] [$inst getName] "gate $name of the new logic"]
    puts "eco: $name ($master) on [$inst getName] at [eco_centre $inst]"
}

# SCAN STAGE
# The spare flop has no scan input, so a spare multiplexer in front of its D takes it into the chain
# link A to B nearest to it: in shift mode the flop loads A's Q and hands its own Q to B's scan input.
# The flop hangs on a free-running clock leaf, which at the fast corner arrives about 0.1 ns before the
# gated leaves, so B must be on a free-running leaf too, or the new link loses its hold margin. A may
# be on any leaf, since it launches later than the flop captures.
proc eco_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

set scan_stages {}
foreach register $eco_registers {
    set flop [dict get $chosen "reg:$register"]
    set place [eco_centre $flop]
    set prefix "eco_[eco_safe $register]"

    set best ""
    set best_distance 0
    foreach inst [$block getInsts] {
        if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
            continue
        }
        set link [[$inst findITerm SCD] getNet]
        if {$link eq "NULL" || ![string match $::env(ECO_CLOCK_LEAVES) [[[$inst findITerm CLK] getNet] getName]]} {
            continue
        }
        set previous [eco_driver $link]
        if {$previous eq "" || ![string match sg13g2_sdf* [[$previous getMaster] getName]]} {
            continue
        }
        set distance [expr {[eco_distance [eco_centre $inst] $place] + [eco_distance [eco_centre $previous] $place]}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "eco: no chain link with its second flop on a free-running clock leaf"
    }
    set link [[$best findITerm SCD] getNet]
    set previous [eco_driver $link]

    # The nearest net of the scan-enable tree with room for one more load.
    set mux [eco_take free sg13g2_mux2_1 $place]
    set enable ""
    set enable_distance 0
    set seen {}
    foreach inst [$block getInsts] {
        if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
            continue
        }
        set net [[$inst findITerm SCE] getNet]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        set driver [eco_driver $net]
        if {$driver eq "" || [llength [$net getITerms]] > 8} {
            continue
        }
        set distance [eco_distance [eco_centre $driver] [eco_centre $mux]]
        if {$enable eq "" || $distance < $enable_distance} {
            set enable $net
            set enable_distance $distance
        }
    }
    if {$enable eq ""} {
        error "eco: no scan-enable net with room for the scan multiplexer"
    }

    set data [[$flop findITerm D] getNet]
    $flop setDoNotTouch 0
    $mux setDoNotTouch 0
    $best setDoNotTouch 0
    eco_reconnect [$mux findITerm A0] $data
    eco_reconnect [$mux findITerm A1] $link
    eco_reconnect [$mux findITerm S] $enable
    eco_reconnect [$mux findITerm X] [eco_new_net $block ${prefix}_scan_d]
    eco_reconnect [$flop findITerm D] [eco_new_net $block ${prefix}_scan_d]
    eco_reconnect [$best findITerm SCD] [[$flop findITerm Q] getNet]
    $flop setDoNotTouch 1
    $mux setDoNotTouch 1
    lappend uses [list [$mux getName] [$mux getName] "scan multiplexer of register $register"]
    lappend scan_stages [list [$flop getName] [$mux getName] [$previous getName] [$best getName]]
    puts "eco: register $register scanned by [$mux getName] at [eco_centre $mux] between [$previous getName] and\
        [$best getName], scan enable [$enable getName]"
}

# The scan stages, for the path report: register, multiplexer, chain flop before, chain flop after.
set scan_file [open $::env(RESULTS_DIR)/eco_scan.txt w]
foreach stage $scan_stages {
    puts $scan_file [join $stage "\t"]
}
close $scan_file

# The spares taken, for the spare map: spare, name now, use.
set used_file [open $::env(RESULTS_DIR)/eco_spares.txt w]
foreach use $uses {
    puts $used_file [join $use "\t"]
}
close $used_file

# ROUTING
# Every cell is locked, so that only wires change.
foreach inst [$block getInsts] {
    if {[$inst isPlaced]} {
        $inst setPlacementStatus LOCKED
    }
}
global_route -start_incremental
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
puts "eco: [dict size $touched] nets routed again"

# REPORT
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_1_eco.spef
read_spef $::env(RESULTS_DIR)/6_1_eco.spef
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
foreach register $eco_registers {
    set flop [dict get $chosen "reg:$register"]
    report_checks -path_delay max -to [get_pins [$flop getName]/D] -format full_clock_expanded -digits 3
    report_checks -path_delay min -to [get_pins [$flop getName]/D] -digits 3
    report_checks -path_delay max -from [get_pins [$flop getName]/CLK] -digits 3
}
check_antennas
global_connect

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
