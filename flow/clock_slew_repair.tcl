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
