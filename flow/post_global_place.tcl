# SCAN CHAINS
source $::env(KP_ROOT)/flow/scan_stitch.tcl

# PORT BUFFERS
# A trial for a later release, off in releases 1.1 and 1.2: set KP_PORT_BUFFERS=1 in the environment, with a
# build folder of its own, since the stamps do not see the setting.
if {[info exists ::env(KP_PORT_BUFFERS)] && $::env(KP_PORT_BUFFERS)} {
    source $::env(KP_ROOT)/flow/port_buffers.tcl
}

# SPARE CELLS
source $::env(KP_ROOT)/flow/spare_cells.tcl
