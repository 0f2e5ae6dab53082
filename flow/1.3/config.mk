# Layout settings of release 1.3, the 1.2 GHz grade: those of release 1.2 (flow/1.2/config.mk),
# changed below

GRADE_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
include $(GRADE_DIR)../1.2/config.mk

# Constraints at 833 and 1,666 ps
export TXBF_FUNC_SDC = $(TXBF_ROOT)/constraints/txbf_func_1.3.sdc

# Power grid: the bank grid's top halo lets the core's M5 straps reach the rail above the banks
export PDN_TCL = $(GRADE_DIR)pdn.tcl

# Clock trees: skew bounded at the slow corner (ps), since at 833 ps the tree builder otherwise spends
# skew on timing, and no leaf drives sinks more than 60 um apart
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list {$(CTS_BUF_LIST)} \
                  -max_skew 60 -sink_clustering_max_diameter 60
