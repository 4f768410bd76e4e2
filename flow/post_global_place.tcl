# SCAN CHAINS
source $::env(KP_ROOT)/flow/scan_stitch.tcl

# PORT BUFFERS
source $::env(KP_ROOT)/flow/port_buffers.tcl

# SPARE CELLS
source $::env(KP_ROOT)/flow/spare_cells.tcl
