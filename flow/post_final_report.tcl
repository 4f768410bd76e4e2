# NETLIST WITH DIODES
# The stock netlist leaves out every physical-only cell, and the antenna diodes are among them.
# The top level's LVS and the power runs need the diodes, so the netlist is written again with them.
set left_out [lsearch -all -inline -not -exact [find_physical_only_masters] sg13g2_antennanp]
write_verilog $::env(RESULTS_DIR)/6_final.v -remove_cells $left_out
puts "netlist written with the antenna diodes; left out: [lsort $left_out]"
