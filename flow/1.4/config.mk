# Layout settings of release 1.4: those of release 1.3 (flow/1.3/config.mk) with spare cell groups
# and the paired revision tie cells, changed below

SPARE_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
include $(SPARE_DIR)../1.3/config.mk

# Placement: the scan stitch of 1.0.1, then the spare groups, after global placement; the spares
# are fixed after the repair that follows detailed placement
export POST_GLOBAL_PLACE_TCL = $(SPARE_DIR)global_place.tcl
export POST_DETAIL_PLACE_TCL = $(SPARE_DIR)detail_place.tcl

# Clock trees as in 1.3, with the spare flops off the clock while the tree is built, then the steps
# after the tree with the spare flops joined to its leaves
export PRE_CTS_TCL = $(SPARE_DIR)pre_cts.tcl

# The bound of 1.3. A bound of 40 ps kept 52 ps back for routing, built a later tree and gave 56.6 ps
# at TT on the routed design, against 51.3 ps with 60 ps.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list {$(CTS_BUF_LIST)} \
                  -max_skew 60 -sink_clustering_max_diameter 60 -sink_clustering_size 16
export POST_CTS_TCL = $(SPARE_DIR)post_cts.tcl

# Spare group: master and count of each kind. The tie cells hold every input low. The flops hang on
# the core_clk port until the tree is built and on a core_clk or cfg_clk leaf afterwards.
export TXBF_SPARE_GROUP = INVx2_ASAP7_75t_L 2 NAND2x1_ASAP7_75t_L 2 NOR2x1_ASAP7_75t_L 2 \
                          AND2x2_ASAP7_75t_L 1 OR2x2_ASAP7_75t_L 1 AO22x1_ASAP7_75t_L 2 \
                          AO21x1_ASAP7_75t_L 1 OAI21x1_ASAP7_75t_L 1 XOR2x2_ASAP7_75t_L 1 \
                          BUFx4_ASAP7_75t_L 1 DFFHQNx1_ASAP7_75t_L 2
export TXBF_SPARE_TIE = TIELOx1_ASAP7_75t_L
export TXBF_SPARE_TIE_LOADS = 18
export TXBF_SPARE_CLOCK = core_clk
export TXBF_SPARE_TREES = core_clk cfg_clk
export TXBF_SPARE_LEAF_SINKS = 18
export TXBF_SPARE_LEAF_LATE = 10

# Leaf sizing after the spares join the tree: the spread of core_clk registers that a leaf may
# exceed before its driver is sized (ps, at SS, where the target of 40 ps at TT is about 44), and
# the slew aim of a smaller driver
export TXBF_LEAF_SKEW = 42
export TXBF_LEAF_SLEW = 45

# Group places (um): every logic cell within TXBF_SPARE_COVER of a group's centre, and every cell of
# the control units within TXBF_SPARE_CONTROL_COVER, from candidates on a grid of TXBF_SPARE_PITCH.
# The cover leaves 5 um of the 30 um reach for the group's own spread and legalization. Candidates
# keep TXBF_SPARE_CLEARANCE from a bank's keep-out and from slice sites. One where the placed cells
# fill more than TXBF_SPARE_MAX_DENSITY of a 10 um window is taken last: the window density of the
# candidates went up to 0.73 in the first layout, beside the slice-column ends.
export TXBF_SPARE_COVER = 25
export TXBF_SPARE_CONTROL_COVER = 15
export TXBF_SPARE_CONTROL_UNITS = u_csr u_seq u_ingest u_out
export TXBF_SPARE_PITCH = 4
export TXBF_SPARE_CLEARANCE = 2
export TXBF_SPARE_MAX_DENSITY = 0.60

# Routing layers as in 1.3, stated here for the floorplan check, which reads this file alone
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
