# Layout settings of release 1.3, the 1.2 GHz grade: those of release 1.2 (flow/1.2/config.mk),
# changed below

GRADE_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
include $(GRADE_DIR)../1.2/config.mk

# Constraints at 833 and 1,666 ps
export TXBF_FUNC_SDC = $(TXBF_ROOT)/constraints/txbf_func_1.3.sdc
