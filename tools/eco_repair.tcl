# Repair hook of the routed ECO (flow/eco.tcl): laypnr repairs on its own extraction, routes the
# changed nets and undoes rounds that make things worse
repair_routed_timing -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(ECO_HOLD_MARGIN) \
  -extract_args [list -ext_model_file $::env(RCX_RULES)] \
  -route_args [list -droute_end_iter 64]
