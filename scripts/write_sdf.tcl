foreach lib $::env(SDF_LIBS) {
    read_liberty $lib
}
read_verilog $::env(SDF_NETLIST)
link_design kingpost

# The constraints set propagated clocks only once the tree is built.
set clock_tree_built 1
read_sdc $::env(SDF_SDC)
read_spef $::env(SDF_SPEF)
report_parasitic_annotation

# The simulator reads the typical field, which the writer leaves empty unless asked.
write_sdf -divider / -include_typ -digits 4 -no_timestamp $::env(SDF_OUT)
