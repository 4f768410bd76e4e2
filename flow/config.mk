# DESIGN
export DESIGN_NAME = kingpost
export PLATFORM = ihp-sg13g2
export SYNTH_NETLIST_FILES = $(KP_NETLIST)
export SDC_FILE = $(KP_ROOT)/constraints/kingpost.sdc
export KINGPOST_SDC = $(KP_ROOT)/constraints/kingpost.sdc
export KINGPOST_MODE = flow
# The late derate on data cells for the busy-cycle droop at the slow corner: the kit's slowest cell about
# 73 mV under 1.08 V, which is the top level's 48 mV and 25 mV of the block's own (plan, Decoupling).
# The constraints apply it once the clock tree stands.
export KINGPOST_DROOP_DERATE = 1.20
# The inputs' launch clock stands for an outside sender with our tree's latency, 1.97 ns at slow, which the top
# level's 48 mV stretches by 0.28 ns while our capture edge may come after the droop; the rest covers part of the
# crosstalk bound's 0.13 ns on the same paths (plan, Droop in the timing).
export KINGPOST_DROOP_INPUT_MARGIN = 0.35

# MACROS
export KIT_SRAM = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export KP_MACROS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach m,$(KP_MACROS),$(KIT_SRAM)/lef/$(m).lef)
export ADDITIONAL_GDS = $(foreach m,$(KP_MACROS),$(KIT_SRAM)/gds/$(m).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(KP_MACROS),$(KIT_SRAM)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(KP_MACROS),$(KIT_SRAM)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach m,$(KP_MACROS),$(KIT_SRAM)/lib/$(m)_typ_1p20V_25C.lib)
export CORNERS = slow fast
# The layout is timed at the slow corner with the kit's own standard-cell views (revision 0.1.4), which
# are slower than the platform's 0.1.3 that sign-off reads, so that a top level timed with either meets.
export SLOW_LIB_FILES = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(ADDITIONAL_SLOW_LIBS)

# FLOORPLAN
include $(KP_FLOORPLAN)/floorplan.mk
export KP_FLOORPLAN
export POST_FLOORPLAN_TCL = $(KP_ROOT)/flow/post_floorplan.tcl
export MACRO_PLACEMENT_TCL = $(KP_FLOORPLAN)/macros.tcl
export MACRO_PLACE_HALO = 40 40
export TAPCELL_TCL = $(KP_ROOT)/flow/tapcell.tcl
export PDN_TCL = $(KP_ROOT)/flow/pdn.tcl
export POST_PDN_TCL = $(KP_ROOT)/flow/post_pdn.tcl
# Length of rail (um) on which each rail-to-strap via stack lands (flow/post_pdn.tcl)
export RAIL_STACK_LENGTH ?= 12
export MAKE_TRACKS = $(KP_ROOT)/flow/make_tracks.tcl
export REMOVE_ABC_BUFFERS = 1

# ROUTING LAYERS
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1

# PLACEMENT
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(KP_ROOT)/flow/post_global_place.tcl
export PRE_RESIZE_TCL = $(KP_ROOT)/flow/reset_tree.tcl
export SETUP_SLACK_MARGIN = 0
# Repair aims 20% under the transition limit: the sign-off's slow corner scales the extracted
# capacitance by 1.12, and placement's wire estimate reads low. At 10% a 140 MHz trial still left a
# pin at 0.717 ns against 0.71.
export SLEW_MARGIN = 20
export HOLD_SLACK_MARGIN = 0.1

# CLOCK TREE
# Liberty's fanout limit of 8 binds clock nets too, so no cluster holds more than 8 sinks.
# The tree's cells are named, because without a list the tree builder may fall back to buffers
# alone, and whether it does turns on small changes of placement: one group of spare cells made the
# tree 0.35 ns later. The list holds the cells that it picks unasked, and gives the same tree where
# it does not fall back.
# The builder keeps back about 0.18 ns of its skew limit for what legalizing and routing add, so a
# limit of 0.15 ns left it nothing to balance with; its own message asks for about 0.25 ns. Wires
# between tree cells are held to 300 um: with no bound the upper levels of a gated tree that spans the
# die left a 0.151 ns slew at slow on the extracted layout.
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 200
export CTS_BUF_DISTANCE = 300
export CTS_CELLS = sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16 \
                   sg13g2_inv_1 sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16
export CTS_ARGS = -sink_clustering_size $(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $(CTS_CLUSTER_DIAMETER) \
                  -repair_clock_nets -max_skew 0.25 -distance_between_buffers $(CTS_BUF_DISTANCE) -buf_list {$(CTS_CELLS)} \
                  -apply_ndr none
export SKIP_CTS_REPAIR_TIMING = 1
# The tree gets its routing rule before global route (flow/clock_ndr.tcl), and none from the builder.
# Strong clock drivers stay within this reach (um) of their rails' last via stacks (flow/clock_rail_ends.tcl).
export CLOCK_RAIL_REACH = 12.5
# Cloning made a copy of the reset synchronizer's second stage in a 140 MHz trial, which breaks the
# synchronizer's structure (its first stage may feed only the second).
export SKIP_GATE_CLONING = 1
export POST_CTS_TCL = $(KP_ROOT)/flow/post_cts.tcl

# GLOBAL ROUTE
export PRE_GLOBAL_ROUTE_TCL = $(KP_ROOT)/flow/pre_global_route.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5

# DETAILED ROUTE
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
export PRE_DETAIL_ROUTE_TCL = $(KP_ROOT)/flow/pre_detail_route.tcl

# DECAP
# As much as the rows take with a tenth of every tile's free sites kept for the ECO stage and later
# base-layer changes (2,174 pF on the layout of trial P), placed by the charge map (flow/decap_map.tsv);
# the busy-cycle charge asks for more (plan, Decoupling). The cells hold 35.5 fF (decap_8) and 17.9 fF
# (decap_4) at the typical corner and 1.2 V (scripts/decap_capacitance.sh).
export DECAP_TARGET_PF = 2150
export DECAP_CELLS_PF = sg13g2_decap_8 0.0355 sg13g2_decap_4 0.0179
export DECAP_MAP = $(KP_ROOT)/flow/decap_map.tsv
export DECAP_ECO_SHARE = 0.10

# FILL
# Decap cells placed as fill break rule M1.b, so fill is plain; the decap cells come before routing.
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# ECO ON THE ROUTED BLOCK
# Runs as the hook of the stock flow's fill step, which reads the routed database and writes the one
# that the final views come from. Hold is padded at the fast corner at the crosstalk bound (couplings at
# factor 0 on the early side and 2 on the late side, kept down to 0.01 fF), to the margin derived in the plan.
export POST_DENSITY_FILL_TCL = $(KP_ROOT)/flow/eco.tcl
export ECO_BOUND_HOLD_MARGIN = 0.05
export ECO_BOUND_COUPLING_FF = 0.01
export ECO_BOUND_ROUNDS = 2
# Nets that came near a receiver's noise margin, routed again at twice the spacing with a larger driver in the
# first round (flow/noise_eco.tcl).
export ECO_NOISE_NETS = $(KP_ROOT)/flow/noise_nets.tsv
export ECO_SETUP_MARGIN = 0.1
# The transition limit over the sign-off's 1.12 on the extracted capacitance at the slow corner.
export ECO_TRANSITION_LIMIT = 0.634
# Clock slew aim on the extracted routed block: the constraints' 0.15 ns clock-path limit divided by
# 1.12, the factor by which sign-off's slow corner scales the nominal extraction's capacitance (slew
# grows at most in proportion to it on these wire-loaded nets).
export ECO_CLOCK_SLEW_AIM = 0.133
export ECO_FILL_CELLS = $(FILL_CELLS)
export ECO_ROUTING_LAYERS = $(MIN_ROUTING_LAYER)-$(MAX_ROUTING_LAYER)

# FINAL VIEWS
export POST_FINAL_REPORT_TCL = $(KP_ROOT)/flow/post_final_report.tcl
