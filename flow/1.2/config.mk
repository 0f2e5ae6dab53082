# Layout settings of release 1.2: those of release 1.0.1 and 1.1 (flow/config.mk), changed below

RELEASE_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
include $(RELEASE_DIR)../config.mk
export TXBF_ROOT

# Routing layers as in 1.1
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement: pin-dense cells padded in every detailed placement
export PRE_DETAIL_PLACE_TCL = $(RELEASE_DIR)pin_padding.tcl
export POST_DETAIL_PLACE_TCL = $(RELEASE_DIR)place_repair.tcl

# Clock trees: the bank clocks lead the registers (ps), and the scan chains are ordered again by
# clock latency before repair
export POST_CTS_TCL = $(RELEASE_DIR)post_cts.tcl
export TXBF_BANK_CLOCK_LEAD = 40
export TXBF_BANK_CLOCK_REACH = 30
export TXBF_SCAN_ORDER_PENALTY = 4
export TXBF_SCAN_LEAF_PENALTY = 10

# Routing resources as in 1.1
export PRE_GLOBAL_ROUTE_TCL = $(RELEASE_DIR)global_route.tcl

# Repair margins (ps), from the flow's timing against sign-off's on the routed database of 1.1: at
# the worst endpoints the flow reads hold up to 1.8 ps better and setup about 10 ps worse than
# sign-off (Timing correlation of release 1.1, in runs/)
export HOLD_SLACK_MARGIN = 4
export ECO_SETUP_MARGIN = 0
export ECO_HOLD_MARGIN = 3
