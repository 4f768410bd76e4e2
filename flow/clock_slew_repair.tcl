# The tree builder aims its slew at the register clock pins only, so a tree buffer that leaves a clock
# pin of the tree above the aim is made one size larger (an inverter likewise). The placement estimate
# reads below the routed extraction, so the aim stays under the constraints' 0.15 ns; what the estimate
# misses is mended on the extracted routed block in the ECO stage (tools/eco_clock_slew.tcl).
source $::env(KP_ROOT)/flow/clock_slew_lib.tcl
set clock_slew_aim 0.13

for {set round 1} {$round <= 4} {incr round} {
    estimate_parasitics -placement
    set result [clock_slew_round $clock_slew_aim "tree round $round"]
    if {[dict size [dict get $result drivers]] == 0} {
        break
    }
}
estimate_parasitics -placement

# GATE OUTPUTS
# A clock gate has one size only, and the tree builder puts the first cell of a gated tree by its sinks,
# which can leave a long wire on the gate (0.170 ns at a tree pin in a 140 MHz trial). Where a pin behind
# a gate stays over the aim, a buffer beside the gate drives that wire.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set buffered {}
dict for {pin master} [dict get [clock_slew_round $clock_slew_aim "tree gates"] stuck] {
    if {![string match *gcp* $master]} {
        continue
    }
    set net [get_full_name [get_nets -of_objects [get_pins $pin]]]
    if {[dict exists $buffered $net]} {
        continue
    }
    set gate [get_full_name [get_cells -of_objects [get_pins -of_objects [get_nets $net] -filter "direction == output"]]]
    lassign [[$block findInst $gate] getLocation] x y
    insert_buffer -buffer_cell sg13g2_buf_8 -net $net -location [list [expr {$x / double($units)}] [expr {$y / double($units)}]] \
        -buffer_name clkbuf_gate -net_name clknet_gate
    dict set buffered $net 1
    puts "clock slew: buffer beside $gate for $pin"
}
estimate_parasitics -placement
