# Repair hook of the routed ECO of release 1.2 (flow/eco.tcl): as that of 1.0.1, but hold repair
# mends only the ends that miss the margin and pads none that meet it
repair_routed_timing -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(ECO_HOLD_MARGIN) \
  -extract_args [list -ext_model_file $::env(RCX_RULES)] \
  -hold_args [list -hold_missed_only] \
  -route_args [list -droute_end_iter 64]
