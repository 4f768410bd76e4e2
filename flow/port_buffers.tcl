# PORT BUFFERS BESIDE THEIR PINS
# Sourced by flow/post_global_place.tcl. The stock flow puts a buffer on every port net just before global
# placement, after the floorplan has made the front-end regions, so the buffers belong to no group, and
# placement keeps cells without a group out of a region: in release 1.1 the ready outputs' buffers stood
# behind the front-end regions, 110 to 190 um from their pins, and most input buffers beside their loads,
# about 370 um in. A port net of that length is a load that the block's timing model can only take as a
# lumped capacitance, and an input capacitance that the top level pays for. Here each port buffer goes to
# the core edge in front of its pin, and joins the group of the front-end region that holds that spot;
# the resizer then buffers the nets behind it, and detailed placement legalizes it there.
namespace eval port_buffers {
    proc edge_of {die box} {
        if {[$box xMin] <= [$die xMin]} { return west }
        if {[$box xMax] >= [$die xMax]} { return east }
        if {[$box yMax] >= [$die yMax]} { return north }
        if {[$box yMin] <= [$die yMin]} { return south }
        return ""
    }

    proc place {} {
        set block [ord::get_db_block]

        # An input that reaches several cells gets its buffer here. The clock, the scan ports and
        # test_mode are left as they are.
        foreach bterm [$block getBTerms] {
            set name [$bterm getName]
            set net [$bterm getNet]
            if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"
                || $name eq "clk" || $name eq "test_mode" || [string match scan_* $name]
                || [llength [$net getITerms]] < 2} {
                continue
            }
            insert_buffer -buffer_cell sg13g2_buf_2 -net [$net getName] -buffer_name input_$name -net_name ${name}_buffered
            puts "port_buffers: buffer inserted on $name"
        }
        set die [$block getDieArea]
        set core [$block getCoreArea]
        set site [[lindex [$block getRows] 0] getSite]
        set site_width [$site getWidth]
        set row_height [$site getHeight]

        set placed 0
        set grouped 0
        set unbuffered {}
        foreach bterm [$block getBTerms] {
            set net [$bterm getNet]
            if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
                continue
            }
            set iterms [$net getITerms]
            set inst ""
            if {[llength $iterms] == 1} {
                set inst [[lindex $iterms 0] getInst]
                set master [$inst getMaster]
                set name [$inst getName]
                # A buffer that timing-driven placement put on the net (rst_n's, for its bound) serves too.
                if {![string match "sg13g2_buf_*" [$master getName]] ||
                    !([string match "input*" $name] || [string match "output*" $name] || [string match "rebuffer*" $name])} {
                    set inst ""
                }
            }
            if {$inst eq ""} {
                lappend unbuffered [$bterm getName]
                continue
            }

            set box [$bterm getBBox]
            set edge [edge_of $die $box]
            set width [[$inst getMaster] getWidth]
            set height [[$inst getMaster] getHeight]
            set px [expr {([$box xMin] + [$box xMax]) / 2}]
            set py [expr {([$box yMin] + [$box yMax]) / 2}]
            switch $edge {
                west  { set x [$core xMin]; set y [expr {$py - $height / 2}] }
                east  { set x [expr {[$core xMax] - $width}]; set y [expr {$py - $height / 2}] }
                north { set x [expr {$px - $width / 2}]; set y [expr {[$core yMax] - $height}] }
                south { set x [expr {$px - $width / 2}]; set y [$core yMin] }
                default { error "port_buffers: pin [$bterm getName] is on no die edge" }
            }
            set x [expr {max([$core xMin], min([$core xMax] - $width, $x))}]
            set y [expr {max([$core yMin], min([$core yMax] - $height, $y))}]
            set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width}]
            set y [expr {[$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height}]
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            incr placed

            # rst_n's pin stands beside clk's, where the tree puts its root cells, whose legalization pushed
            # rst_n's buffer 130 um into the region in a trial. That buffer is held at its pin.
            if {[$bterm getName] eq "rst_n"} {
                $inst setPlacementStatus FIRM
            }

            # A front-end region that holds the spot takes the buffer into its group.
            foreach region [$block getRegions] {
                foreach bound [$region getBoundaries] {
                    if {$x >= [$bound xMin] && $x < [$bound xMax] && $y >= [$bound yMin] && $y < [$bound yMax]} {
                        set group [lindex [$region getGroups] 0]
                        if {$group ne "" && [$inst getGroup] eq "NULL"} {
                            $group addInst $inst
                            incr grouped
                        }
                    }
                }
            }
        }
        puts "port_buffers: $placed port buffers placed at their pins, $grouped of them in a front-end region"
        puts "port_buffers: ports without a buffer of their own: [join [lsort $unbuffered] { }]"
        if {$placed == 0} {
            error "port_buffers: no port buffer found"
        }
    }
}
port_buffers::place
