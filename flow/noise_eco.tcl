# NOISE VICTIMS
# Nets whose simulated crosstalk peak came near a receiver's DC margin (flow/noise_nets.tsv, written by
# scripts/noise_eco_list.py from a noise run) are routed again at twice the spacing on Metal1 to Metal5, and
# their drivers take the next larger drive of the same cell where the kit has one. Spacing halves the
# neighbouring wires' coupling on the net's own layer at least; a stronger driver holds the net with a lower
# resistance. A row whose net or driver is missing, or whose driver has another cell, stops the stage: the table
# then belongs to another layout and must be written again from that layout's noise run.
# Returns the nets, whose wires the caller destroys and routes again with the cells that changed.
proc noise_eco_edits {table} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set rule_name noise_spacing
    set rule [$block findNonDefaultRule $rule_name]
    if {$rule eq "NULL"} {
        create_ndr -name $rule_name -spacing {Metal1:Metal5 *2 TopMetal1:TopMetal2 *1} -width {Metal1:TopMetal2 *1}
        set rule [$block findNonDefaultRule $rule_name]
    }
    set channel [open $table]
    set nets {}
    set swapped 0
    set header 0
    while {[gets $channel line] >= 0} {
        if {[string match "#*" $line] || [string trim $line] eq ""} {
            continue
        }
        set fields [split $line "\t"]
        if {!$header} {
            if {[lrange $fields 0 3] ne {net driver cell larger}} {
                error "noise ECO: $table: unexpected header '$line'"
            }
            set header 1
            continue
        }
        if {[llength $fields] != 6} {
            error "noise ECO: $table: unparsed row '$line'"
        }
        lassign $fields net_name driver_name cell larger
        set net [$block findNet $net_name]
        if {$net eq "NULL"} {
            error "noise ECO: net $net_name of $table is not in the layout"
        }
        set driver [$block findInst $driver_name]
        if {$driver eq "NULL"} {
            error "noise ECO: driver $driver_name of $table is not in the layout"
        }
        set master [[$driver getMaster] getName]
        if {$master ne $cell} {
            error "noise ECO: driver $driver_name is $master, not $cell as $table lists"
        }
        set drives 0
        foreach iterm [$driver getITerms] {
            if {[$iterm getNet] eq $net && [$iterm getIoType] eq "OUTPUT"} {
                set drives 1
            }
        }
        if {!$drives} {
            error "noise ECO: $driver_name does not drive $net_name"
        }
        if {$larger ne "-"} {
            set new_master [$db findMaster $larger]
            if {$new_master eq "NULL"} {
                error "noise ECO: no cell $larger for $driver_name"
            }
            if {![$driver swapMaster $new_master]} {
                error "noise ECO: $driver_name could not take $larger"
            }
            incr swapped
            puts "noise ECO: $driver_name $cell -> $larger"
        }
        $net setNonDefaultRule $rule
        lappend nets $net
    }
    close $channel
    if {!$header} {
        error "noise ECO: $table holds no header"
    }
    puts "noise ECO: [llength $nets] nets at rule $rule_name, $swapped drivers made larger"
    return $nets
}
