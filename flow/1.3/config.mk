# Layout settings of release 1.3, the 1.2 GHz grade: those of release 1.2 (flow/1.2/config.mk),
# changed below

GRADE_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
include $(GRADE_DIR)../1.2/config.mk

# Constraints at 833 and 1,666 ps
export TXBF_FUNC_SDC = $(TXBF_ROOT)/constraints/txbf_func_1.3.sdc

# Power grid: the bank grid's top halo lets the core's M5 straps reach the rail above the banks
export PDN_TCL = $(GRADE_DIR)pdn.tcl

# Clock trees: skew bounded at the slow corner (ps), since at 833 ps the tree builder otherwise spends
# skew on timing. No leaf drives sinks more than 60 um apart or more than 16 of them, since a leaf
# with 28 of the RTL's clock gates, whose clock pins load more than a register's, broke the 60 ps
# clock-pin slew limit in run 24.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list {$(CTS_BUF_LIST)} \
                  -max_skew 60 -sink_clustering_max_diameter 60 -sink_clustering_size 16

# The balanced tree leaves the banks' clock gates farther from the tree buffers above them: in run
# 24 seven of the eight gates found none within 30 um and the banks led the registers by 10 ps
# instead of 40, which cost about 2,000 hold buffers at the bank inputs.
export TXBF_BANK_CLOCK_REACH = 60

# Routing layers as in 1.2, stated here for the floorplan check, which reads this file alone
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
