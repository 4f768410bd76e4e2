foreach lib $::env(RESET_LIBS) {
    read_liberty $lib
}
read_verilog $::env(RESET_NETLIST)
link_design kingpost
if {[info exists ::env(RESET_EDIT)] && $::env(RESET_EDIT) ne ""} {
    source $::env(RESET_EDIT)
}

set clock_tree_built 1
read_sdc $::env(RESET_SDC)
set_operating_conditions -analysis_type on_chip_variation
read_spef $::env(RESET_SPEF)

set label "$::env(RESET_CORNER) $::env(KINGPOST_MODE)"
set fanout 8
set failed 0

proc fail {message} {
    global failed
    puts "error: $message"
    set failed 1
}

proc known {arrival} {
    expr {[string is double -strict $arrival] && abs($arrival) < 1e6}
}

proc is_buffer {cell} {
    string match sg13g2_buf_* [get_property $cell ref_name]
}

proc output_pin {cell} {
    get_pins -of_objects $cell -filter "direction == output"
}

# Input pins behind a pin, through buffers: {buffer depth} pairs and {sink depth} pairs. The ready
# outputs' buffer starts a branch of its own, which the search leaves to the caller.
proc fanout_of {pin} {
    set buffers {}
    set sinks {}
    set frontier [list [list $pin 0]]
    while {[llength $frontier]} {
        set frontier [lassign $frontier item]
        lassign $item driver depth
        foreach load [get_pins -quiet -of_objects [get_nets -of_objects $driver] -filter "direction == input"] {
            set cell [get_cells -of_objects $load]
            if {[get_full_name $cell] eq "reset_ready_buffer"} {
                lappend ::ready_branch $cell
            } elseif {[is_buffer $cell]} {
                lappend buffers [list $cell [expr {$depth + 1}]]
                lappend frontier [list [output_pin $cell] [expr {$depth + 1}]]
            } else {
                lappend sinks [list $load $depth]
            }
        }
    }
    list $buffers $sinks
}

# ROOT
# The net starts at the test-mode bypass multiplexer behind the second synchronizer stage.
set sync {}
foreach cell [get_cells -quiet {u_reset_sync.sync_second*}] {
    lappend sync {*}[get_pins -quiet -of_objects $cell -filter "lib_pin_name == Q"]
}
if {[llength $sync] != 1} {
    puts "error: [llength $sync] second synchronizer stages"
    puts "RESET TREE FAIL"
    exit 1
}
set muxes {}
foreach item [lindex [fanout_of [lindex $sync 0]] 1] {
    set cell [get_cells -of_objects [lindex $item 0]]
    if {[string match sg13g2_mux2_* [get_property $cell ref_name]]} {
        lappend muxes $cell
    }
}
if {[llength $muxes] != 1} {
    puts "error: [llength $muxes] bypass multiplexers behind the synchronizer"
    puts "RESET TREE FAIL"
    exit 1
}
set root [output_pin [lindex $muxes 0]]
set ready_branch {}
lassign [fanout_of $root] buffers sinks
puts [format "%s: root %s, %d buffers, %d sinks" $label [get_full_name $root] [llength $buffers] [llength $sinks]]

# READY BRANCH
# The ready outputs' gates take the reset beside the tree, through one buffer at the root. None of its
# loads may be a register's asynchronous pin, since those must lie behind the tree.
set async_pins [dict create]
foreach pin [all_registers -async_pins] {
    dict set async_pins [get_full_name $pin] 1
}
if {[llength $ready_branch] > 1} {
    fail "[llength $ready_branch] ready buffers at the root"
}
foreach cell $ready_branch {
    lassign [fanout_of [output_pin $cell]] ready_buffers ready_sinks
    puts "$label: ready branch [get_full_name $cell], [llength $ready_buffers] buffers, [llength $ready_sinks] gates: [join [lmap item $ready_sinks {get_full_name [lindex $item 0]}] { }]"
    foreach item $ready_sinks {
        if {[dict exists $async_pins [get_full_name [lindex $item 0]]]} {
            fail "register pin [get_full_name [lindex $item 0]] on the ready branch"
        }
    }
}

# SHAPE
set depths [dict create]
foreach item $sinks {
    dict incr depths [lindex $item 1]
}
set levels [dict create]
foreach item $buffers {
    lassign $item cell depth
    dict incr levels [list $depth [get_property $cell ref_name]]
}
foreach depth [lsort -integer -unique [lmap key [dict keys $levels] {lindex $key 0}]] {
    set cells {}
    dict for {key count} $levels {
        if {[lindex $key 0] == $depth} {
            lappend cells "$count x [lindex $key 1]"
        }
    }
    puts "$label: level $depth, [join $cells {, }]"
}
foreach depth [lsort -integer [dict keys $depths]] {
    puts "$label: [dict get $depths $depth] sinks behind $depth buffers"
}
if {[dict size $depths] != 1} {
    fail "sinks lie behind [join [lsort -integer [dict keys $depths]] {, }] buffers, not one number of levels"
}
foreach driver [concat [list $root] [lmap item $buffers {output_pin [lindex $item 0]}]] {
    set loads [llength [get_pins -quiet -of_objects [get_nets -of_objects $driver] -filter "direction == input"]]
    if {$loads > $fanout} {
        fail "[get_full_name $driver] drives $loads loads, over the fanout of $fanout"
    }
}

# RECOVERY AND REMOVAL
set clear_pins [dict create]
foreach pin [all_registers -async_pins] {
    dict set clear_pins [get_full_name $pin] 1
}
set reset_pins {}
foreach item $sinks {
    if {[dict exists $clear_pins [get_full_name [lindex $item 0]]]} {
        lappend reset_pins [lindex $item 0]
    }
}
puts "$label: [llength $reset_pins] of the sinks are asynchronous register pins"
if {[llength $reset_pins] == 0} {
    puts "RESET TREE FAIL"
    exit 1
}
foreach {check delay} {recovery max removal min} {
    set ends [find_timing_paths -path_delay $delay -to $reset_pins -group_path_count 1 -endpoint_path_count 1]
    if {[llength $ends] == 0} {
        fail "no $check check on the asynchronous pins"
        continue
    }
    set end [lindex $ends 0]
    set slack [get_property $end slack]
    puts [format "%s: worst %s slack %.3f ns at %s from %s" $label $check $slack \
        [get_full_name [get_property $end endpoint]] [get_full_name [get_property $end startpoint]]]
    if {$slack < 0} {
        fail "$check slack [format %.3f $slack] ns"
    }
}

# INSERTION DELAY
# Read at the clear pins without the OCV derates, for the release edge of the reset (rising there).
# A pin's arrival property does not bring the timing up to date, so a path search does it first.
unset_timing_derate
find_timing_paths -through $root -path_delay max
set root_arrival [get_property $root arrival_max_rise]
if {![known $root_arrival]} {
    puts "error: no arrival at [get_full_name $root]"
    puts "RESET TREE FAIL"
    exit 1
}
set low 1e9
set high -1e9
foreach pin $reset_pins {
    set arrival [get_property $pin arrival_max_rise]
    if {![known $arrival]} {
        fail "no arrival at [get_full_name $pin]"
        continue
    }
    if {$arrival < $low} {
        set low $arrival
        set low_pin [get_full_name $pin]
    }
    if {$arrival > $high} {
        set high $arrival
        set high_pin [get_full_name $pin]
    }
}
puts [format "%s: root arrival %.3f ns, insertion to the clear pins %.3f to %.3f ns, spread %.3f ns" $label $root_arrival \
    [expr {$low - $root_arrival}] [expr {$high - $root_arrival}] [expr {$high - $low}]]
puts "$label: earliest $low_pin, latest $high_pin"

if {$failed} {
    puts "RESET TREE FAIL"
    exit 1
}
puts "RESET TREE PASS"
