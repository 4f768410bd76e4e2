# LOAD
set corners $::env(HANDOFF_CORNERS)
define_corners {*}$corners
foreach corner $corners {
    foreach lib $::env(HANDOFF_LIBS_$corner) {
        read_liberty -corner $corner $lib
    }
}
read_verilog $::env(HANDOFF_NETLIST)
link_design kingpost
foreach corner $corners {
    read_spef -corner $corner $::env(HANDOFF_SPEF_$corner)
}

# REFERENCE PIN
# The constraints take their port budgets from the register clock pin that the sign-off helper finds
# nearest the mean tree arrival. With every corner loaded it picks the one pin that stays nearest at all
# of them, so that one file serves every corner.
set mode $::env(HANDOFF_MODE)
set source_sdc $::env(HANDOFF_SDC)
set ::env(KINGPOST_MODE) $mode
set ::clock_tree_built 1
source $source_sdc

set at [lsearch -exact $outside -reference_pin]
if {$at < 0} {
    error "at_mean_arrival gave no reference pin ($outside): the netlist has no clock tree"
}
set reference [get_full_name [lindex $outside $at+1]]
set reference_text "\[get_pins {[string map {[ \\[ ] \\]} $reference]}\]"
puts "reference pin: $reference"

# FLAT CONSTRAINTS
# The constraints run again in an interpreter of their own, in which every object query returns its own
# text and every other unknown command is an SDC command to write out. Branches, procs and variables are
# so resolved, and the helper's arrival is replaced by the pin found above.
set flat [interp create]
set written {}

proc record {sites command args} {
    lappend ::written [list $sites $command $args]
}
interp alias $flat record {} record

$flat eval [list set ::clock_tree_built 1]
$flat eval [list set ::helper_result [list -clock clk -reference_pin $reference_text]]
$flat eval [list set ::source_sdc [file normalize $source_sdc]]
$flat eval {
    proc query_text {command arguments} {
        set words [list $command]
        foreach word $arguments {
            set word [regsub -all {\s+} [string trim $word] " "]
            lappend words [expr {[regexp {^[\w./*-]+$} $word] ? $word : "{$word}"}]
        }
        return "\[[join $words]\]"
    }
    foreach query {get_ports get_pins get_clocks get_cells get_nets get_lib_cells all_inputs all_outputs all_clocks
                   all_registers current_design} {
        proc $query {args} [format {query_text %s $args} $query]
    }

    rename source tcl_source
    proc source {file} {
        if {[file tail $file] eq "sdc.tcl"} {
            proc at_mean_arrival {clock} { return $::helper_result }
            return
        }
        error "the constraints source $file, which the hand-off cannot carry"
    }

    # The lines of the constraints that led to this command, outermost first.
    proc unknown {command args} {
        set sites {}
        for {set level 1} {$level < [info frame]} {incr level} {
            set frame [info frame $level]
            if {[dict get $frame type] eq "source" && [dict get $frame file] eq $::source_sdc} {
                lappend sites [dict get $frame line]
            }
        }
        record $sites $command {*}$args
    }
}
$flat eval [list tcl_source [file normalize $source_sdc]]
interp delete $flat

# WRITE
set channel [open $source_sdc]
set lines [split [read $channel] \n]
close $channel

# The comment block nearest above a line within its paragraph, and the section heading above it.
proc label {lines number} {
    set block {}
    for {set index [expr {$number - 2}]} {$index >= 0} {incr index -1} {
        set text [lindex $lines $index]
        if {[string trim $text] eq ""} break
        if {[regexp {^\s*#} $text]} {
            set block [linsert $block 0 [string trim $text]]
        } elseif {[llength $block]} {
            break
        }
    }
    if {[regexp {^# [A-Z][A-Z ]+$} [lindex $block 0]]} {
        set block [lrange $block 1 end]
    }
    return $block
}
proc section {lines number} {
    for {set index [expr {$number - 2}]} {$index >= 0} {incr index -1} {
        if {[regexp {^# [A-Z][A-Z ]+$} [lindex $lines $index]]} {
            return [lindex $lines $index]
        }
    }
    return ""
}

proc word_text {word} {
    if {[regexp {^\[.*\]$} $word] || [regexp {^[\w./*-]+$} $word]} {
        return $word
    }
    return "{$word}"
}

set out [open $::env(HANDOFF_OUT) w]
puts $out "# Mode $mode of kingpost, written from [file tail $source_sdc] by [file tail [info script]] on the routed block."
puts $out "# The port budgets count from the clock at $reference, the register clock pin"
puts $out "# nearest the mean arrival of the tree at the [join $corners {, }] corners."
set last_section ""
set last_label ""
foreach entry $written {
    lassign $entry sites command arguments
    if {![llength $sites]} {
        error "$command came from outside the constraints"
    }
    set number [lindex $sites 0]
    set heading [section $lines $number]
    if {$heading ne $last_section} {
        puts $out "\n$heading"
        set last_section $heading
        set last_label ""
    }
    set block [label $lines $number]
    if {$block ne $last_label} {
        foreach text $block {
            puts $out $text
        }
        set last_label $block
    }
    puts $out [join [concat [list $command] [lmap word $arguments { word_text $word }]]]
}
close $out
puts "wrote $::env(HANDOFF_OUT): [llength $written] commands"
