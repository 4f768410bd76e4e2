# CLOCK DRIVERS AT RAIL ENDS
# A Metal1 rail that ends at a memory's halo is fed from one side only, so a strong clock driver near its
# end sees about twice the rail resistance of a cell between two via stacks. The dynamic drop analysis
# found the block's worst instance there. Such drivers move to within CLOCK_RAIL_REACH um of the last
# via stack of both their rails, as far as a cell between two stacks is from the nearer one.
set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]
set reach [expr {round($::env(CLOCK_RAIL_REACH) * $microns)}]

foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} {
                set via [$sbox getBlockVia]
                if {$via ne "NULL" && [string match via1_2_* [$via getName]]} {
                    lassign [$sbox getViaXY] via_x via_y
                    lappend rail_stacks($via_y) $via_x
                }
            } elseif {[[$sbox getTechLayer] getName] eq "Metal1" && [$sbox getWireShapeType] eq "FOLLOWPIN"} {
                set rail_y [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
                lappend rail_spans($rail_y) [list [$sbox xMin] [$sbox xMax]]
            }
        }
    }
}

# The span of x that a cell centre may take on one rail, or an empty list where the rail has no stack
proc rail_end_window {spans_name stacks_name rail_y center reach} {
    upvar $spans_name spans $stacks_name stacks
    if {![info exists spans($rail_y)] || ![info exists stacks($rail_y)]} {
        return {}
    }
    foreach span $spans($rail_y) {
        lassign $span low high
        if {$center < $low || $center > $high} {
            continue
        }
        set inside [lsort -integer [lmap x $stacks($rail_y) {expr {$x >= $low && $x <= $high ? $x : [continue]}}]]
        if {[llength $inside] == 0} {
            return {}
        }
        return [list [expr {max($low, [lindex $inside 0] - $reach)}] [expr {min($high, [lindex $inside end] + $reach)}]]
    }
    return {}
}

set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set core_x [[$block getCoreArea] xMin]
set moved 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match clk* [$inst getName]] || $master ni {sg13g2_buf_8 sg13g2_buf_16 sg13g2_inv_8 sg13g2_inv_16}} {
        continue
    }
    set box [$inst getBBox]
    set width [expr {[$box xMax] - [$box xMin]}]
    set center [expr {([$box xMin] + [$box xMax]) / 2}]
    set low -1
    set high -1
    foreach rail_y [list [$box yMin] [$box yMax]] {
        set window [rail_end_window rail_spans rail_stacks $rail_y $center $reach]
        if {$window eq {}} {
            continue
        }
        lassign $window window_low window_high
        set low [expr {$low < 0 ? $window_low : max($low, $window_low)}]
        set high [expr {$high < 0 ? $window_high : min($high, $window_high)}]
    }
    if {$low < 0 || $center >= $low && $center <= $high || $low > $high} {
        continue
    }
    set target [expr {$center < $low ? $low : $high}]
    set x [expr {$core_x + (($target - $width / 2 - $core_x) / $site_width) * $site_width}]
    puts [format "clock driver %s (%s) moved %.2f um to stay near its rails' via stacks" [$inst getName] $master \
        [expr {double($x - [$box xMin]) / $microns}]]
    $inst setLocation $x [$box yMin]
    incr moved
}
puts "clock drivers moved off rail ends: $moved"
if {$moved > 0} {
    detailed_placement
}
