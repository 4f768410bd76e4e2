# SETTINGS
# The fanout is the Liberty limit. The leaves drive eight clear pins close together, the level above
# them wires of a few hundred microns, and the levels from the root wires across the die.
set block [ord::get_db_block]
set fanout 8
set upper_cell sg13g2_buf_16
set middle_cell sg13g2_buf_8
set leaf_cell sg13g2_buf_4

proc reset_is_buffer {inst} {
    string match sg13g2_buf_* [[$inst getMaster] getName]
}

proc reset_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Loads of a net and of every buffer behind it: returns the buffers and the other input pins.
proc reset_fanout {net} {
    set buffers {}
    set sinks {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets current]
        if {[llength [$current getBTerms]]} {
            error "reset tree: net [$current getName] reaches a port"
        }
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[reset_is_buffer $inst]} {
                lappend buffers $inst
                lappend nets [[$inst findITerm X] getNet]
            } else {
                lappend sinks $iterm
            }
        }
    }
    list $buffers $sinks
}

# Combinational cells in front of the output ports, traced back from each port up to the registers.
proc reset_port_cone {block} {
    set cone [dict create]
    set nets {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [$bterm getNet] ne "NULL"} {
            lappend nets [$bterm getNet]
        }
    }
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[[$inst getMaster] isSequential] || [dict exists $cone [$inst getName]]} {
                continue
            }
            dict set cone [$inst getName] 1
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    lappend nets [$input getNet]
                }
            }
        }
    }
    return $cone
}

# Splits items {x y object} into count groups, each time cutting the longer side of the box in the
# ratio of the groups on either side, so that no group holds more than the fanout.
proc reset_groups {items count} {
    if {$count == 1} {
        return [list $items]
    }
    set xs [lmap item $items {lindex $item 0}]
    set ys [lmap item $items {lindex $item 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 0 : 1}]
    set sorted [lsort -integer -index $axis $items]
    set first [expr {$count / 2}]
    set cut [expr {round(double([llength $items]) * $first / $count)}]
    concat [reset_groups [lrange $sorted 0 $cut-1] $first] \
        [reset_groups [lrange $sorted $cut end] [expr {$count - $first}]]
}

# Lower left corner of a cell of the given width centred on x y, moved into the nearest row.
proc reset_row_point {rows width height x y} {
    set x [expr {$x - $width / 2}]
    set y [expr {$y - $height / 2}]
    set best {}
    set best_distance {}
    foreach row $rows {
        lassign $row x_min row_y x_max
        set row_x [expr {min(max($x, $x_min), $x_max - $width)}]
        set distance [expr {abs($row_x - $x) + abs($row_y - $y)}]
        if {$best_distance eq "" || $distance < $best_distance} {
            set best [list $row_x $row_y]
            set best_distance $distance
        }
    }
    return $best
}

proc reset_buffer {block master rows level index x y loads} {
    set inst [odb::dbInst_create $block $master reset_buffer_${level}_$index]
    set net [odb::dbNet_create $block reset_${level}_$index]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
    }
    [$inst findITerm X] connect $net
    $inst setLocation {*}[reset_row_point $rows [$master getWidth] [$master getHeight] $x $y]
    $inst setPlacementStatus PLACED
    return $inst
}

# ROOT
# The bypass multiplexer behind the second synchronizer stage drives the internal reset.
set stages {}
foreach inst [$block getInsts] {
    if {[string match u_reset_sync.sync_second* [$inst getName]] && [$inst findITerm Q] ne "NULL"} {
        lappend stages $inst
    }
}
if {[llength $stages] != 1} {
    error "reset tree: [llength $stages] second synchronizer stages"
}
set muxes {}
foreach iterm [lindex [reset_fanout [[[lindex $stages 0] findITerm Q] getNet]] 1] {
    if {[string match sg13g2_mux2_* [[[$iterm getInst] getMaster] getName]]} {
        lappend muxes [$iterm getInst]
    }
}
if {[llength $muxes] != 1} {
    error "reset tree: [llength $muxes] bypass multiplexers behind the synchronizer"
}
set mux [lindex $muxes 0]
set root_net [[$mux findITerm X] getNet]

# BUFFERS FROM PLACEMENT
# Timing-driven placement leaves a chain of small buffers on the net, which is taken out first.
lassign [reset_fanout $root_net] old_buffers sinks
set old_nets [lmap inst $old_buffers {[$inst findITerm X] getNet}]
foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $root_net
}
foreach inst $old_buffers {
    odb::dbInst_destroy $inst
}
foreach net $old_nets {
    odb::dbNet_destroy $net
}
puts "reset tree: [llength $old_buffers] placement buffers taken out"

# READY GATES
# The ready outputs are the internal reset ANDed with a unit register, and must follow the synchronizer
# within the sample interface's 2.08 ns. They take the multiplexer's output through a buffer of their own,
# beside the multiplexer, which repair may buffer further, and stay off the tree and its 1.1 ns.
set port_cone [reset_port_cone $block]
set ready_gates {}
set tree_sinks {}
foreach iterm $sinks {
    if {[dict exists $port_cone [[$iterm getInst] getName]]} {
        lappend ready_gates $iterm
    } else {
        lappend tree_sinks $iterm
    }
}
set sinks $tree_sinks
if {[llength $ready_gates]} {
    set ready_master [[ord::get_db] findMaster sg13g2_buf_4]
    set ready_buffer [odb::dbInst_create $block $ready_master reset_ready_buffer]
    set ready_net [odb::dbNet_create $block reset_ready]
    foreach iterm $ready_gates {
        $iterm disconnect
        $iterm connect $ready_net
    }
    [$ready_buffer findITerm X] connect $ready_net
    [$ready_buffer findITerm A] connect $root_net
    lassign [reset_centre $mux] mux_x mux_y
    set rows_now [lmap row [$block getRows] {set box [$row getBBox]; list [$box xMin] [$box yMin] [$box xMax]}]
    $ready_buffer setLocation {*}[reset_row_point $rows_now [$ready_master getWidth] [$ready_master getHeight] $mux_x $mux_y]
    $ready_buffer setPlacementStatus PLACED
}
puts "reset tree: [llength $ready_gates] ready gates off the tree: [join [lmap iterm $ready_gates {[$iterm getInst] getName}] { }]"

# LEVELS
set counts {}
for {set count [llength $sinks]} {$count > $fanout} {set count [expr {($count + $fanout - 1) / $fanout}]} {
    set counts [linsert $counts 0 [expr {($count + $fanout - 1) / $fanout}]]
}
set levels [expr {[llength $counts] + 1}]
puts "reset tree: [llength $sinks] sinks, $levels levels"

set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box xMin] [$box yMin] [$box xMax]]
}

# Level 1 is the root. The loads of each level are the input pins of the level below, with the
# places given to them.
set loads [lmap iterm $sinks {concat [reset_centre [$iterm getInst]] [list $iterm]}]
for {set level $levels} {$level >= 2} {incr level -1} {
    set count [lindex $counts [expr {$level - 2}]]
    if {$level == $levels} {
        set cell $leaf_cell
    } elseif {$level == $levels - 1} {
        set cell $middle_cell
    } else {
        set cell $upper_cell
    }
    set master [[ord::get_db] findMaster $cell]
    set next {}
    set index 0
    foreach group [reset_groups $loads $count] {
        set x [expr {round([tcl::mathop::+ {*}[lmap item $group {lindex $item 0}]] / double([llength $group]))}]
        set y [expr {round([tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / double([llength $group]))}]
        set inst [reset_buffer $block $master $rows $level $index $x $y [lmap item $group {lindex $item 2}]]
        lappend next [list $x $y [$inst findITerm A]]
        incr index
    }
    set loads $next
    puts "reset tree: level $level, $count x $cell"
}

# The root buffer stands beside the multiplexer and takes the whole net from it.
set root [reset_buffer $block [[ord::get_db] findMaster $upper_cell] $rows 1 0 {*}[reset_centre $mux] \
    [lmap item $loads {lindex $item 2}]]
[$root findITerm A] connect $root_net
puts "reset tree: level 1, 1 x $upper_cell beside [$mux getName]"

# KEEP
# Repair would otherwise buffer the net again as a chain of small cells. The tree is marked only
# once it is wired, since a dont_touch cell can no longer be connected.
lassign [reset_fanout $root_net] buffers tree_sinks
if {[llength $tree_sinks] != [llength $sinks] + [llength $ready_gates]} {
    error "reset tree: [llength $tree_sinks] sinks behind the tree and the ready buffer, [llength $sinks] + [llength $ready_gates] before"
}
$root_net setDoNotTouch 1
foreach inst $buffers {
    if {[$inst getName] eq "reset_ready_buffer"} {
        continue
    }
    $inst setDoNotTouch 1
    [[$inst findITerm X] getNet] setDoNotTouch 1
}
