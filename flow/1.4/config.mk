# Layout settings of release 1.4: those of release 1.3 (flow/1.3/config.mk) with spare cell groups
# and the paired revision tie cells, changed below

SPARE_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
include $(SPARE_DIR)../1.3/config.mk

# Placement: the scan stitch of 1.0.1, then the spare groups, after global placement; the spares
# are fixed after the repair that follows detailed placement
export POST_GLOBAL_PLACE_TCL = $(SPARE_DIR)global_place.tcl
export POST_DETAIL_PLACE_TCL = $(SPARE_DIR)detail_place.tcl

# Clock trees as in 1.3, then the steps after the tree with the spare flops joined to it
export POST_CTS_TCL = $(SPARE_DIR)post_cts.tcl

# Spare group: master and count of each kind. The tie cells hold every input low. The flops join
# a core_clk leaf after the tree is built (flow/1.4/post_cts.tcl), since spare flops among the sinks
# raised the tree's skew from 50 to 70 ps in the first layout of 1.4.
export TXBF_SPARE_GROUP = INVx2_ASAP7_75t_L 2 NAND2x1_ASAP7_75t_L 2 NOR2x1_ASAP7_75t_L 2 \
                          AND2x2_ASAP7_75t_L 1 OR2x2_ASAP7_75t_L 1 AO22x1_ASAP7_75t_L 2 \
                          AO21x1_ASAP7_75t_L 1 OAI21x1_ASAP7_75t_L 1 XOR2x2_ASAP7_75t_L 1 \
                          BUFx4_ASAP7_75t_L 1 DFFHQNx1_ASAP7_75t_L 2
export TXBF_SPARE_TIE = TIELOx1_ASAP7_75t_L
export TXBF_SPARE_TIE_LOADS = 18
export TXBF_SPARE_CLOCK = core_clk

# Group places (um): every logic cell within TXBF_SPARE_COVER of a group's centre, and every cell of
# the control units within TXBF_SPARE_CONTROL_COVER, from candidates on a grid of TXBF_SPARE_PITCH.
# The cover leaves 5 um of the 30 um reach for the group's own spread and legalization; it reaches
# the middle of the triangular array, 42 um tall and full of slice sites, from its edges. Candidates
# keep TXBF_SPARE_CLEARANCE from a bank's keep-out and from slice sites, and one where the placed
# cells already fill more than TXBF_SPARE_MAX_DENSITY of a 10 um window is taken last.
export TXBF_SPARE_COVER = 25
export TXBF_SPARE_CONTROL_COVER = 15
export TXBF_SPARE_CONTROL_UNITS = u_csr u_seq u_ingest u_out
export TXBF_SPARE_PITCH = 4
export TXBF_SPARE_CLEARANCE = 2
export TXBF_SPARE_MAX_DENSITY = 0.80

# Routing layers as in 1.3, stated here for the floorplan check, which reads this file alone
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
