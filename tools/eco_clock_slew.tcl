# CLOCK SLEW ON THE ROUTED BLOCK
# The post-tree resize works on the placement estimate, which reads clock slews below the routed
# extraction. Here each tree cell that leaves a clock pin of the tree above the aim on the extracted
# routed block is made one size larger (flow/clock_slew_lib.tcl), and laypnr's follow_edits places
# the resized cells, reroutes their nets in detail and extracts again, until no pin is over the aim or
# three rounds have passed. The aim is read from ECO_CLOCK_SLEW_AIM.
source $::env(KP_ROOT)/flow/clock_slew_lib.tcl
set aim $::env(ECO_CLOCK_SLEW_AIM)
set extract [list -ext_model_file $::env(RCX_RULES)]

follow_edits
for {set round 1} {$round <= 3} {incr round} {
    set result [clock_slew_round $aim "eco round $round"]
    if {[dict size [dict get $result drivers]] == 0} {
        break
    }
    set followed [follow_edits -detailed -extract_args $extract]
    puts "clock slew eco round $round: follow_edits $followed"
}
global_route -end_incremental
