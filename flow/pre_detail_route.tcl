# DECAP
# Decap cells go into the free row space before detailed routing, so that the router sees them
# as ordinary cells; placed afterwards as fill they break M1.b.
source $::env(KP_ROOT)/flow/decap_place.tcl
global_connect
check_placement

set decaps 0
set decap_area 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[string match sg13g2_decap_* [$master getName]]} {
        incr decaps
        set decap_area [expr {$decap_area + [$master getWidth] * [$master getHeight]}]
    }
}
set microns [[ord::get_db_tech] getDbUnitsPerMicron]
puts [format "decap cells: %d, area %.0f um2" $decaps [expr {$decap_area / double($microns * $microns)}]]
