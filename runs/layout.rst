First full pass to GDS
======================

This pass takes the clock-gated netlist (synthesis infers the clock gates, 102,493 cells) from the
floorplan to GDS with ``make place cts route final``, and then through the whole sign-off run. The RTL is
that of commit bf49561. Each run repeats exactly with the thread count pinned.

Placement
---------

With clock gates inferred and the slice sites generated again for the new floorplan, the first placement
missed by 91.9 ps. The worst path ran from ``u_seq.st_j_q[2][0]`` to ``u_seq.pq_busy_q``, the solve
round pick of the sequencer, through 22 cells. Before legalization the same path had 86.5 ps to spare.
The legalizer had moved its cells out of the bank channel between B2 and B3, where global placement had
put them, by 25 um to the west edge of the hub (the largest move of the run was 30.8 um).

Setup repair at the end of placement first ran before legalization, which left the path at -59.0 ps.
It now runs on the legal placement and legalizes what it adds (flow/place_repair.tcl):

================================================ ========== ========= ======== =======
Placement                                        WNS ps     TNS ps    Cells    SLVT
================================================ ========== ========= ======== =======
no repair at placement                           -91.9      -443      110,590  18.4%
repair, then legalization                        -59.0      -84       110,874  15.0%
legalization, then repair and legalization       +21.0      0         111,868  13.3%
the same with buffered scan inputs (e155c83)     +17.8      0         112,025  12.4%
================================================ ========== ========= ======== =======

Slack is at the slow corner in func on placement parasitics (``make place-report``). The floorplan
check passes on the placed design: utilization 55.4%, 4,707 slice flops at their sites, eight chains of
3,082 flops. Its chain trace had to learn to cross inverters, which repair puts on scan nets.

Clock trees
-----------

The trees are built with LVT buffers, the SDC is read again with the tree in place so that the port
budgets count from the mean clock arrival, and setup and hold are repaired at the slow and fast corners
with a 10 ps hold margin (flow/post_cts.tcl). After repair the worst setup slack was 4.8 ps and the worst
hold slack 10.0 ps. The project's clock report (``make clock-report``, typical corner, placement
parasitics) gives:

============================ ======== ========== ========== ==========
Sinks                        Count    Min ps     Max ps     Skew ps
============================ ======== ========== ========== ==========
core_clk registers           24,515   257.5      289.8      32.3
core_clk SRAM clock pins     8        248.9      258.8      9.9
cfg_clk registers            141      81.4       88.7       7.2
============================ ======== ========== ========== ==========

The worst clock-pin slew is 27.6 ps (limit 60 ps). At the 417 register pairs that cross between the
domains, the core_clk register is clocked 184 to 201 ps after the cfg_clk register, because the cfg_clk
tree has 141 sinks and the core_clk tree 24,523. Sign-off timing passes with this offset, but it costs
hold buffers on the cfg-to-core paths and setup margin on the core-to-cfg paths. Balancing the trees is
still to do.

Routing
-------

The first global route overflowed 2,566 tracks, all on the horizontal layers (M4 45.7% and M6 48.7% of
their capacity used, against 18 to 29% on the vertical layers), in the lane slice bands at the middle of
the hub. Detailed routing of those routes still ended with no violation in 12 s. The platform keeps 25%
of every layer for detailed routing. With 10% kept on M2, M4 and M6 (flow/global_route.tcl) the overflow
fell to 98 tracks, and in the final run to 133 tracks on 132 gcell edges, all within the physical
tracks. This is not the zero overflow that the plan asks for, and it stays open. runs/txbf_congestion.png
shows where: every overflowed gcell lies between x = 165 and 235 um at the height of the slice bands,
where the density map (runs/txbf_density.png) peaks at 101% in 5 um bins. The cause is the slice bands
themselves: 4,707 flops packed in bands of four rows at a 2.916 um pitch, whose connections all leave
sideways. Spreading the bands is the next step.

The first fill step stopped on the RTL's RVT clock gates, which had no RVT filler; RVT fill and decaps
are now listed. Detailed routing ends with 0 violations, and the flow writes the GDS. On the routed
design the floorplan check passes too (``make check-routed``): the slice flops are still at their sites,
and the chains are whole, with 20 hold buffers after the lockup latch of chain 0.

The setup and hold figures of beed932 are sign-off's over every mode and corner
(``signoff run --only timing``). That run failed on one port only: scan_in[0] met its first flop with no
buffer between. The scan stitch now buffers every scan input.

Whole sign-off run
------------------

``signoff run signoff/txbf.toml`` ran whole on the layout of e155c83 (report lines in
runs/signoff_whole_1.txt). It took 95 minutes at ``-j 3``, most of it in the mutants. Its verdict was
SIGNOFF FAIL, with 24 checks passed, among them bench, gatesim (24 runs), coverage, mutants, equiv,
rtl, crossings, lvs, drc, routing, grid, clocks, sdc, constrained, exceptions, power (78.3 mW) and
goals. It failed these:

======================= =============================================== ===================================
Check                   Figure                                          Cause and fix
======================= =============================================== ===================================
slack, setup func SS    -6.2 ps, 3 endpoints, u_csr.sizes_q[3] to       nine hold buffers on a cfg_clk to
                        u_csr.streams[2]                                core_clk path; the cfg_clk tree came
                                                                        190 ps early. Ten root buffers now
                                                                        balance the trees (525853e)
electrical, slew        96 SE pins at 0.39 ns (limit 0.32 ns), in       the flow timed scan_en as a
                        u_tri.re_q                                      constant and never mended its tree;
                                                                        the flow's SDC leaves it free now
electrical, ports       scan_in[0] without a buffer                     repair removed the stitch's buffer;
                                                                        it is kept now
ir, VSS                 4.16% (limit 3%), at bank B1                    two bump rows; a third row at y =
                                                                        60 um now (VDD was 2.9%)
structure               constant csr_bresp, csr_rresp; 13 unread CSR    by the interface; listed under
                        inputs                                          [[allow]] with reasons
record                  no row in runs/signoff.csv                      needs a whole run with --record
======================= =============================================== ===================================

Second pass (525853e)
---------------------

With the outline frozen at 465.858 x 116.640 um, the trees balanced and scan_en free in the flow:

=============================== =============================================
Figure                          Value
=============================== =============================================
placed WNS, TNS (SS, func)      +21.1 ps, 0
after the tree                  setup +5.2 ps, hold +9.7 ps (flow's estimate)
cfg_clk root buffers            10; crossing registers 8.7 to 27.4 ps apart
core_clk registers (TT)         264.8 to 291.8 ps, skew 27.0 ps
worst clock-pin slew (TT)       30.5 ps
global-route overflow           78 tracks on 78 gcell edges
router violations               0
=============================== =============================================

The sign-off checks that follow the layout ran on it with ``--only``; their result is in
runs/signoff_layout_2.txt.
