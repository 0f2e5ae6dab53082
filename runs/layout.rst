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

Slice bands at global route (trial, not taken)
----------------------------------------------

Run 12 reached detailed routing with 78 tracks of global-route overflow, and 115 after the router's
first pass, between x = 165 and 235 um at the height of the slice bands. The first pass overflowed on
horizontal edges alone (M2 89, M4 22, M6 4), and 102 of the 115 tracks lay between y = 35 and 55 um.
That is where the triangular array stood. Its two exponent words (``ef_q``, eight exponents of five bits,
which synthesis flattens to 40 bits) set 40 bands of four rows, so the 18 real bits of the array were
packed into the lowest 72 rows (y = 37.3 to 56.7 um), with the flops taking 44% of that area. The bands
above held two flops each. With its logic the strip from x = 160 to 240 um reached 82% density on
average and 102% at most in 10 x 5 um bins after global route, at up to 26 signal pins per um2.

Spreading the array alone made things worse (run 13a, 245 tracks). The list of overflowed gcells showed
why: every hot gcell column lay under a column of slice flops, at x = 176.7, 182.4, 188.1, 223.4 and
229.1 um, which are the sites 147.798 + k x 5.832 um, and the capacity there was 16 to 19 tracks against
24 to 31 elsewhere. The scan flop (SDFHx1) carries its SE pin on M2 across 1.0 of its 1.35 um, and D and
SI on M2 as well. Flops stacked at one x in every row close most M2 tracks there, and each east-west wire
has to cross every such column. The same pattern stood under run 12, at the 2.916 um pitch.

scripts/gen_slice_sites.py now does three things. The bands are shared by all slices as before, but each
gets one row plus a share of the remaining rows by the fraction of each slice's flops that its bit
holds, so bits 0 to 17 get 6 to 9 rows and bits 27 to 39 two rows. The column pitch is the widest scan
flop at a quarter density (5.832 um), so the slices still span most of the hub (239.1 of 262.1 um) at
half the flop density. Each row of a band is shifted east by its share of the pitch, so that the flops
of a column stand on a slant and no gcell column is closed in every row. The routing reserve
(flow/global_route.tcl) and PLACE_DENSITY stay as they were, because the overflow came from lost
capacity under the flops and not from the reserve.

============ ================================== =========== =========== ======== ========= ========
Run          Slice sites                        First pass  After       Placed   After the Hold
                                                (tracks)    repair      WNS ps   tree WNS  buffers
============ ================================== =========== =========== ======== ========= ========
12 (base)    40 bands of 4 rows, pitch 2.916    115         78          +21.1    +6.9      7,440
13a          bands by share, pitch 5.832        245         117         -        +8.7      8,633
13b          run 12 with slanted columns        14          8           +23.7    +4.8      9,619
13           bands by share, 5.832, slanted     7           6           +22.1    +13.0     10,790
============ ================================== =========== =========== ======== ========= ========

Each run is ``make place cts THREADS=6 VARIANT=grt`` from the synthesized netlist of run 12, then the
flow's global-route step alone (do-5_1_grt), never detailed routing. Placed WNS is ``make place-report``
(SS, func, placement parasitics); the tree's WNS and the hold buffers are those of the tree stage's
repair, whose hold slack was +10.0 ps in every run. Run 13 repeated with the same result. The router's
report on the first pass, before and after:

.. code-block:: text

   run 12   M2 1228583 248294 20.21%  1/0/89   M4 1343722 536480 39.92%  1/0/22
            M6 1267483 477649 37.68%  1/0/4    Total 2126469 27.22%  3/0/115
   run 13   M2 1234941 271425 21.98%  1/0/1    M4 1343722 546432 40.67%  1/0/1
            M6 1267483 503495 39.72%  1/0/5    Total 2188951 27.99%  3/0/7

The placed design has 111,784 standard cells (112,223 in run 12) and passes ``make check-floorplan``,
with 4,707 slice flops at their sites. The density map peaks at 100% in one 5 um bin at the west edge of
the hub (x = 110 um), as in run 12. After global route the strip of run 12 (x = 160 to 240 um, y = 35
to 55 um) averages 71% and reaches 91% at most.

The congestion map of run 13 after repair (scripts/layout_maps.py on the placed DEF and
the router's last congestion report). Six tracks are still over. Before repair all seven lie in the
last gcell column of bank B3 (x = 108.3 um, below y = 25 um), where the read data of B0 to B3 crosses B3
on M6 to the read multiplexers at the south edge of the hub. Some of these gcells, 10.8 um apart as the
M6 straps are, have a capacity of one track, so the bank grid decides them. These nets are many: 966
signal nets have pins both west and east of B3, and 883 of them have every pin below the top of the
banks, so they cross B3 on M6, which offers about 1,100 tracks over the bank's height after straps and
reserve. After repair two tracks remain there, and four single tracks appear in the slice area among
the hold buffers. Zero overflow is therefore not reached yet.

The new placement also changed the clock tree. ``make clock-report`` on run 13 fails: the worst clock-pin
slew is 62.2 ps (limit 60 ps) at ``u_opnd.chan_im_q[0][57]``, whose leaf buffer the tree builder put at
x = 42.4 um, 68 um west of its two sinks, and the skew of the core_clk registers is 83.9 ps against 27.0 ps
in run 12. The tree stage inserted 10,790 hold buffers against 7,440, most of them on scan-in paths and
990 in front of the inverters that drive the bank inputs (122 in run 12). Run 13b failed the slew limit
in the same way (79.2 ps).

A trial that took the M6 reserve off over the banks alone (set_global_routing_region_adjustment with an
adjustment of 0 in flow/global_route.tcl) lowered the M6 resources instead and gave 198 tracks of
overflow, so it was dropped. Detailed routing and the sign-off checks have not run on this layout, and the
specification still describes 40 bands of four rows at a 2.916 um pitch.

The trial was not taken into the design. Its tree misses the clock-pin slew limit and has three times the
skew, and a change of the bit-slice plan first needs a review of its own, for which this pass had no
room. The design keeps the sites of run 12, whose 78 tracks of overflow the detailed router clears with
no violation (run 14). With three well-founded attempts made (the 10% routing reserve of run 10, these
slice sites, and the M6 reserve over the banks, which gave 198 tracks), zero overflow at the start of
detailed routing stays open, with 78 tracks as the figure of the design.
