# ROUTED TIMING REPAIR
# laypnr's post-route repair: it extracts, pads hold to the margin at the fast corner and mends
# setup at the slow one, routes the changed nets and their antennas, extracts again, and takes
# back a round that made the slack worse.
# Slew and capacitance are repaired to the flow's margins, since the sign-off's slow corner scales the
# extracted capacitance by 1.12. Hold buffers of the smallest size drove the through bus's long input
# nets over the transition limit at the slow corner, so they are one size up.
set_dont_use sg13g2_buf_1
repair_routed_timing -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin $::env(ECO_SETUP_MARGIN) \
    -extract_args [list -ext_model_file $::env(RCX_RULES)] \
    -design_args [list -slew_margin $::env(SLEW_MARGIN)] -more_rounds
