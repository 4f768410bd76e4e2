# ROUTED TIMING REPAIR
# laypnr's post-route repair: it extracts, pads hold to the margin at the fast corner and mends
# setup at the slow one, routes the changed nets and their antennas, extracts again, and takes
# back a round that made the slack worse.
repair_routed_timing -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin $::env(ECO_SETUP_MARGIN) \
    -extract_args [list -ext_model_file $::env(RCX_RULES)]
