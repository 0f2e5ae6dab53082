Release 1.2 layout runs
=======================

Runs 17 to 22 lay out release 1.2 (the plan is in doc/, *Release 1.2 plan*) from the synthesis of its
patched copy, with the settings of flow/1.2/config.mk, in the build folder of the variant release_1.2
and its routed ECO release_1.2_eco. Every run used ``THREADS=8``. Each was judged at global route, and
runs 18 and 22 went on through detailed routing and the routed ECO. The figures are the flow's unless a
line names sign-off, and the overflow is the sum of the router's congestion report of the last global
route (scripts/release_figures.py reads the same file).

What each run changed
---------------------

Run 17 ordered the scan chains after the tree and lowered the hold margin to 3 ps, with the 1.1 repair.
The post-tree repair put in 4,064 hold buffers (9,589 in 1.1), but the repair on the global route then
added 1,960 more for 33 ends that missed: its table shows the worst hold slack above the margin from the
fourth of 35 iterations on, while buffers kept going in. The layout tool's hold repair pads ends that
already meet the margin, so from run 18 on the flow's and the ECO's repair mend only the ends that miss
(tools/repair_1.2.tcl and tools/eco_repair_1.2.tcl). Run 18 also moved the bank clocks ahead and set the
margins to 4 ps on estimates and 3 ps in the routed ECO.

============================ ========= ========= ==========
Hold buffers put in          1.1       Run 17    Run 18
============================ ========= ========= ==========
after the tree               9,589     4,064     2,277
on the global route          3,163     1,960     235
in the routed ECO            993       -         33
in the routed database       13,748    -         2,546
============================ ========= ========= ==========

On the routed database of run 18, sign-off's slack, electrical and frozen checks passed (``signoff run
signoff/txbf_1.2.toml --only slack,electrical,power,frozen``, folder try12_b): setup +20.2 ps, hold
+2.1 ps (at a scan input in u_opnd), power 56.6 mW, and the ports, pins, pin order and outline of 1.1.
Cell area came to 19,572 um2. The review of the plan then found the bank clock gates of B4 to B7 one
level up the tree, 65 to 125 um from the buffer that drives their new net, with clock-pin slews of 64
to 76 ps (DR-38), and that the scan order priced a change of clock leaf as almost free (DR-40). Run 22
fixes both.

Overflow
--------

The overflow of runs 17 and 18 stayed in the triangular array, as in 1.1, and mostly on M2 in single
gcell columns such as x = 175.0 and 212.6 um. Those columns hold about 65 nine-pin OA332 muxes each in
the lowest 20 um of the slice rows, against 25 in a column without overflow. The first route of each run
overflowed about 106 tracks, the repairs and their incremental routes 334 and 444, and the last
incremental route, which runs only three passes, left 85 in run 17 and 219 in run 18. Three attempts
followed, each judged at global route.

=== ================================================ ========== ========== ============
Run Change                                           First      Last       Kept
                                                     route      route
=== ================================================ ========== ========== ============
19  every net routed again after the repairs         106        140        no
20  one free site beside each OA332, AO332, OA331    108        83 (148    yes
    and AO331 in every detailed placement                       routed
                                                                again)
21  the array's flops in 18 bands over all slice     295        357        no
    rows, in place of 40 bands set by its two 40-bit
    words
=== ================================================ ========== ========== ============

Routing every net again (run 19) gave 140 tracks where the incremental route had left 219, but 148
where it had left 83 (run 20), so it was taken out. Spreading the array over all slice rows (run 21)
doubled the overflow at the first route, since the array's logic then met the lanes' traffic over the
whole height. The padding is kept. Run 22 has 104 tracks, 93 of them in the array, 42 of all on M6. The
goal of 0 stays pending with this figure. Detailed routing ends with 0 violations in every run.

The map of run 22 shows where the rest lies. Most of it stands on two vertical lines inside the array,
at x = 175 um (15 edges on M6, 5 on M4, 5 on M2) and x = 212 um (12 on M2, 6 on M6), where every
horizontal layer is full in the slice rows. The nets on those edges belong to all three lanes and to
the top level, so these are cuts through the strip that the west-east traffic of the slice rows must
cross, rather than crowded cells. A fix would change what crosses them: the order of the slices or the
place of the operand and coefficient registers, which is left for a later release.

.. image:: overflow_1.2.png
   :alt: Overflowed gcell edges of run 22 by layer over the banks and slices of the strip

The map is drawn by scripts/overflow_regions.py with ``--svg`` from the router's grid of
release_1.2/5_1_grt.odb, read by scripts/gcell_usage.tcl as in *Global-route overflow of release 1.1*.

Run 22
------

Run 22 is the layout that the release configuration builds. The bank clock gates join a tree net only
within 30 um of its driver, so B2 and B3 moved one level and the others stayed on their own nets, and the
scan walk charges 10 um for a change of clock leaf.

====================================== =========== ==========
Figure                                 1.1         Run 22
====================================== =========== ==========
hold buffers in the routed database    13,748      2,005
standard cells                         129,490     117,134
cell area, um2                         20,455 s    19,455
SLVT share                             12.4%       13.9%
core_clk skew at TT, ps                46.1        34.5
worst clock-pin slew at TT, ps         54.7        43.3
global-route overflow, tracks          85          104
flow setup / hold after the ECO, ps    +5.1/+10.2  +6.1/+3.1
====================================== =========== ==========

make hold-report on the databases of run 22 (``ANALYSIS_ODB`` and ``HOLD_STAGES`` naming the stages of
release_1.2 and release_1.2_eco, into build/analysis_1.2) sorts its hold buffers by the class of path
that each repairs, as for 1.1 (*Hold buffers of release 1.1*):

================================== ========= ========= ============
Class                              1.1       Run 22    Ends, run 22
================================== ========= ========= ============
scan shift hop                     10,475    570       416
core_clk to core_clk               1,305     932       513
bank input                         1,237     24        16
port                               327       242       149
cfg_clk to core_clk                205       202       61
core_clk to cfg_clk                67        28        29
other and mixed                    132       7         3
all                                13,748    2,005     1,187
================================== ========= ========= ============

Every scan hop that still has hold buffers joins flops on different clock leaves. The report's columns
of forcing corner use its margin of 10 ps, not the 4 and 3 ps of release 1.2.

The clock report now includes the clock gates' CLK pins (DR-38), which gives 54.7 ps on the routed
database of 1.1 where its report of the release run gave 42.3 ps over register and SRAM pins. The 1.1
column reads the release run of cfbb8c0 with today's scripts; s marks sign-off's figure. make
own-checks-1.2 passed on run 22 but for the overflow figure: floorplan and scan targets on the floorplan,
placed and routed DEFs (4,707 slice flops at their sites, eight chains of 3,082, 380 port cells within
10 um of their pins), the shift simulation through all eight chains (3,594 cycles), the four-state reset
simulation on the patched RTL and its synthesis (442 checks each), the clock report and the route
report. On its routed database sign-off's slack, electrical and frozen checks passed (``--only
slack,electrical,frozen``, folder try12_f): setup +21.9 ps and hold +1.9 ps over both modes and all
corners. Run 22 is the content of d062469, whose release run gives the full sign-off.
