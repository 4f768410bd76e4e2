# DECAP BY THE CHARGE MAP
# Each tile of the map gets the share of DECAP_TARGET_PF that its cells draw in the worst window of a
# busy slot, up to what its rows can take once DECAP_ECO_SHARE of its free sites is kept for the ECO
# stage and later base-layer changes. What a full tile cannot take goes to the tiles that still have
# room, in proportion to their shares. In each free run of sites the decap stands at the west end and
# the rest of the run stays free, so the kept sites lie in every gap, next to the logic.
proc decap_read_map {path} {
    set tiles {}
    set total 0.0
    set file [open $path]
    while {[gets $file line] >= 0} {
        if {[regexp {^\s*(#|$)} $line]} {
            continue
        }
        if {![regexp {^\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*$} $line -> x0 y0 x1 y1 charge]
            || ![string is double $x0] || ![string is double $charge]} {
            close $file
            error "decap map $path: cannot read '$line'"
        }
        lappend tiles [list $x0 $y0 $x1 $y1 $charge]
        set total [expr {$total + $charge}]
    }
    close $file
    if {[llength $tiles] == 0 || $total <= 0} {
        error "decap map $path: no tiles with charge"
    }
    return [list $tiles $total]
}

set block [ord::get_db_block]
set microns [[ord::get_db_tech] getDbUnitsPerMicron]
lassign [decap_read_map $::env(DECAP_MAP)] decap_tiles decap_charge
set eco_share $::env(DECAP_ECO_SHARE)

# Decap masters, largest first, with their capacitance in pF
set decap_masters {}
foreach {name cap} $::env(DECAP_CELLS_PF) {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "decap master $name not found"
    }
    lappend decap_masters [list $master $cap]
}
set decap_masters [lsort -decreasing -integer -index 0 [lmap entry $decap_masters {
    list [[lindex $entry 0] getWidth] {*}$entry
}]]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set smallest [lindex $decap_masters end 0]

# OCCUPIED SITES OF EACH ROW
set rows {}
foreach row [$block getRows] {
    lassign [$row getOrigin] row_x row_y
    set sites [$row getSiteCount]
    lappend rows [list $row $row_x $row_y [expr {$row_x + $sites * $site_width}] [$row getOrient]]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    set y_low [$box yMin]
    set y_high [$box yMax]
    lappend occupied($y_low) [list [$box xMin] [$box xMax]]
    for {set y [expr {$y_low + $row_height}]} {$y < $y_high} {incr y $row_height} {
        lappend occupied($y) [list [$box xMin] [$box xMax]]
    }
}

# FREE RUNS, CUT AT TILE EDGES
proc decap_tile_of {tiles x y microns} {
    set index 0
    foreach tile $tiles {
        lassign $tile x0 y0 x1 y1
        if {$x >= $x0 * $microns && $x < $x1 * $microns && $y >= $y0 * $microns && $y < $y1 * $microns} {
            return $index
        }
        incr index
    }
    return -1
}

set tile_cuts {}
foreach tile $decap_tiles {
    lappend tile_cuts [expr {round([lindex $tile 0] * $microns)}] [expr {round([lindex $tile 2] * $microns)}]
}
set tile_cuts [lsort -unique -integer $tile_cuts]

set tile_count [llength $decap_tiles]
for {set index 0} {$index < $tile_count} {incr index} {
    set free($index) 0
    set runs($index) {}
}
set outside 0
foreach entry $rows {
    lassign $entry row row_x row_y row_end orient
    set taken {}
    if {[info exists occupied($row_y)]} {
        set taken [lsort -integer -index 0 $occupied($row_y)]
    }
    set cursor $row_x
    lappend taken [list $row_end $row_end]
    foreach span $taken {
        lassign $span low high
        if {$high <= $row_x} {
            continue
        }
        set low [expr {min($low, $row_end)}]
        if {$low > $cursor} {
            set start $cursor
            set cuts {}
            foreach cut $tile_cuts {
                if {$cut > $start && $cut < $low} {
                    lappend cuts $cut
                }
            }
            foreach end [concat $cuts $low] {
                set begin [expr {$row_x + (($start - $row_x + $site_width - 1) / $site_width) * $site_width}]
                set stop [expr {$row_x + (($end - $row_x) / $site_width) * $site_width}]
                if {$stop - $begin >= $smallest} {
                    set index [decap_tile_of $decap_tiles $begin $row_y $microns]
                    if {$index < 0} {
                        incr outside [expr {$stop - $begin}]
                    } else {
                        lappend runs($index) [list $begin $stop $row_y $orient]
                        incr free($index) [expr {$stop - $begin}]
                    }
                }
                set start $end
            }
        }
        if {$high > $cursor} {
            set cursor $high
        }
        if {$cursor >= $row_end} {
            break
        }
    }
}
if {$outside > 0} {
    error "decap: [expr {$outside / $site_width}] free sites lie outside every tile of the map"
}

# SHARES OF THE TARGET
# Widths are in database units along the rows; the target is converted with the largest master's
# capacitance per unit width.
lassign [lindex $decap_masters 0] large_width large_master large_cap
set per_width [expr {$large_cap / double($large_width)}]
set target_width [expr {$::env(DECAP_TARGET_PF) / $per_width}]
for {set index 0} {$index < $tile_count} {incr index} {
    set room($index) [expr {(1.0 - $eco_share) * $free($index)}]
    set want($index) [expr {$target_width * [lindex $decap_tiles $index 4] / $decap_charge}]
    set give($index) 0.0
}
set left $target_width
for {set pass 0} {$pass < 20 && $left > $smallest} {incr pass} {
    set open_charge 0.0
    for {set index 0} {$index < $tile_count} {incr index} {
        if {$room($index) - $give($index) > $smallest} {
            set open_charge [expr {$open_charge + [lindex $decap_tiles $index 4]}]
        }
    }
    if {$open_charge <= 0} {
        break
    }
    set handed 0.0
    for {set index 0} {$index < $tile_count} {incr index} {
        set space [expr {$room($index) - $give($index)}]
        if {$space <= $smallest} {
            continue
        }
        set share [expr {$left * [lindex $decap_tiles $index 4] / $open_charge}]
        set take [expr {min($share, $space)}]
        set give($index) [expr {$give($index) + $take}]
        set handed [expr {$handed + $take}]
    }
    set left [expr {$left - $handed}]
}

# PLACEMENT
set serial 0
set placed_cap 0.0
set placed_cells 0
for {set index 0} {$index < $tile_count} {incr index} {
    if {$free($index) == 0} {
        continue
    }
    set fraction [expr {$give($index) / double($free($index))}]
    set carry 0.0
    set tile_cap 0.0
    foreach run $runs($index) {
        lassign $run begin stop y orient
        set length [expr {$stop - $begin}]
        set budget [expr {$length * $fraction + $carry}]
        set x $begin
        foreach entry $decap_masters {
            lassign $entry width master cap
            while {$width <= $budget + 1e-9 && $x + $width <= $stop} {
                set inst [odb::dbInst_create $block $master "DECAP_$serial"]
                incr serial
                $inst setOrient $orient
                $inst setLocation $x $y
                $inst setPlacementStatus PLACED
                set x [expr {$x + $width}]
                set budget [expr {$budget - $width}]
                set tile_cap [expr {$tile_cap + $cap}]
                incr placed_cells
            }
        }
        set carry $budget
    }
    set placed_cap [expr {$placed_cap + $tile_cap}]
    lassign [lindex $decap_tiles $index] x0 y0 x1 y1 charge
    puts [format "decap tile %6.1f %6.1f %7.1f %7.1f: share %5.2f%%, free %7.0f um2, placed %6.1f pF" \
        $x0 $y0 $x1 $y1 [expr {100.0 * $charge / $decap_charge}] \
        [expr {$free($index) * $row_height / double($microns * $microns)}] $tile_cap]
}
puts [format "decap by the charge map: %d cells, %.1f pF of %.1f pF asked, %.1f pF left for want of room" \
    $placed_cells $placed_cap $::env(DECAP_TARGET_PF) [expr {$left * $per_width}]]
