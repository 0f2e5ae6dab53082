Release 1.4 layout runs
=======================

Runs 26 to 28 lay out release 1.4, the 1.2 GHz grade of 1.3 with spare cell groups and the revision
field in tie cells (the plan is in doc/, *Release 1.4 plan*). All three start from the same
synthesis of the patched copy at 833 ps (104,137 cells, 8 of them the revision ties) and run from the
floorplan, or from the placed database where only the clock tree changed, through detailed routing
and the routed ECO with ``THREADS=8``. A whole layout takes about six minutes. Skew
and clock-pin slew come from ``make clock-report`` at TT on the routed database, hold buffers and
overflow from scripts/release_figures.py, as for 1.3, all through ``make own-checks-1.4``.

The clock tree
--------------

The spares cost nothing in placement or routing that the goals could see, but they took the core_clk
skew past its target in every run. The spare flops are not sinks when the tree is built (in an earlier
trial, as sinks, they raised the tree's skew from 50 to 70 ps), and they join a leaf afterwards. Where
they join and how the leaves around them come out decided the skew.

Run 26 (0f30d19) bounded the tree at 40 ps instead of the 60 ps of 1.3. The tree builder then kept
52 ps back for routing and built a later tree, with the data gate of bank 6 fed from a buffer 57 um
away, so the registers behind it arrived 20 ps later than in 1.3. Spares in the channel beside it
joined those leaves, which grew to 20 and 24 pins:

::

  core_clk registers    24747     276.2     288.1     332.9      56.6
  worst clock-pin slew 64.2 ps at spare_000_DFFHQNx1_0/CLK (limit 60 ps)

Run 27 went back to the bound of 60 ps and kept the spares off every leaf that was late (more than
10 ps after the mean leaf) or already had 18 pins. The banks' clock gates then climbed one or two
levels as in 1.3 and the registers without the spares spread over 44 ps, but the spares of the bank channels found no leaf near them and went to
one 88 um away, with 109 ps of slew at their clock pins. Run 28 (fdf0c83) let a spare choose by a score
instead (distance, 20 um more behind a clock gate and 30 um more for a late or full leaf), so the
farthest spare is 68 um from its leaf's driver, and sized up the driver of every leaf whose registers
came more than 42 ps (at SS) after the earliest one (flow/1.4/leaf_sizing.tcl). It gave 43.9 ps, with
the bank data leaves and spare flops of the bank channels at the late end (300 to 301.4 ps), already on
the largest buffer, and the operand registers behind their own clock gates at the early end
(257.5 ps), on one BUFx4 each.

Two variants of run 28 were not taken. Sizing early leaves down to BUFx2 and the drivers above the
largest late leaves up gave 49.4 ps: a smaller leaf buffer unloads its driver and speeds up the other
leaves, and the earliest register came 5 ps earlier. Leaving the early leaves alone gave 43.9 ps again
but 111 tracks of overflow, since the placement after the tree moved. The target of 40 ps is pending
after these three attempts (signoff/pending), with 43.9 ps as the best figure.

=== ========================================== ======== ======== ========== ======== =========
No. Run                                        Commit   Skew ps  Slew ps    Overflow Hold bufs
=== ========================================== ======== ======== ========== ======== =========
26  tree bound 40 ps                           0f30d19  56.6     64.2       108      2,362
27  bound 60 ps, spares off late, full leaves  -        51.1     108.8      88       1,654
28  spares by score, late leaves sized up      fdf0c83  43.9     58.5       77       1,654
=== ========================================== ======== ======== ========== ======== =========

The goals are at most 40 ps of skew, 60 ps of slew, 104 tracks and 3,000 hold buffers.

The first release run
---------------------

The first release run, ``make signoff`` in a clean checkout of 74aee5a, stopped on one check of 1.4:
28 of its checks passed and LVS failed on the wells::

  FAIL  lvs          6 of 7 items passed, 835 s
        fail wells: 28 n-wells reach no tap (fill every row): 397.17,21.33 um, 37.206,25.5825 um, ...

Every place it named lies in a channel between paired banks, on a row of a spare group that the stage
put into the channel's blockage. No filler goes into a blockage, and the blockage is cut around the
group's own box only, so each row of such a group, with any cells that abut it, is an n-well island
with no tap. In 1.3 nothing stood in those rows. Since 45a749a the routed ECO of 1.4 puts a tap at an
end of each such island after its repair (flow/1.4/channel_taps.tcl), where a blockage sliver one site
wide parts two groups it joins them with a filler first, and it cuts the blockage around each new
cell, since the placement check refuses a fixed cell under a blockage. The first try put the taps in
the stage after global placement, which moved the rest of the layout (skew 53.7 ps, slew 96.9 ps,
overflow 119 tracks) and was dropped. Put in after the repair, the taps change nothing else: the own
figures of run 28 came out again to the digit. The run of 45a749a records 51 taps and 3 fillers for
the 75 rows of spare groups in the channels, the other 24 rows reaching the filled rows beside the
channel.

Spares and cells
----------------

Run 28 has 122 spare groups of 18 cells and the 8 revision partners, 2,204 cells, every logic cell
within 30 um of a whole group (``make check-spares-routed-1.4``). The routed database has 123,397 placed
standard cells without taps, filler and decap, 121,193 of them without the spares, against 118,323 in
1.3. Synthesis gives 104,137 cells for 1.4 and 103,761 for 1.3; no spare exists before placement.

Where the 2,870 cells come from was traced after the release (session of 2026-12-25, on the build
databases of run 28 and of the 1.3 release layout, written out as DEF at each stage and counted by
instance name, without spares, taps, filler and decap):

====================  =========  =========  ======
stage                   1.3        1.4       more
====================  =========  =========  ======
global placement        113,055    113,648    +593
detailed placement      112,781    114,849  +2,068
clock tree              117,794    119,788  +1,994
routed                  118,308    121,161  +2,853
routed repair           118,323    121,193  +2,870
====================  =========  =========  ======

The step is the setup repair at detailed placement (flow/1.2/place_repair.tcl, which
flow/1.4/detail_place.tcl runs after the spare stage). In 1.4 it started from -209.7 ps on 153 endpoints, worst at u_seq's clock-gate
enables and the stack's read-data registers, against -118.3 ps on 39 endpoints in 1.3; the
legalisation before it moved the cells 33,390 um in all (36.8 um at most) against 26,160 um (30.1 um)
in 1.3, the spare groups taking sites among the logic. To reach its goal the repair rewrote logic
cones, which 1.3's did not: 5,911 cells with synthesis's names went and 6,084 rewritten ones came in
(1.3: 253 and none), and it removed 2,197 buffers and put in 2,905 (1.3: 2,772 and 2,199). Of the
2,870 cells in the routed database, 1,460 are logic (376 from synthesis, 1,084 from the rewrites up to
the routed repair), 977 repair buffers, 340 clock-tree buffers (the spare flops' leaves and the leaf
sizing of run 28), 85 hold buffers and 8 port and slew buffers. The spares' cost thus shows in cells
at that step, not in slack at sign-off (setup +14.7 ps against +10.9 ps in 1.3).

The checks seen failing
-----------------------

The floorplan check judged a channel over the box of its remaining pieces, so a lost piece at a
channel's end went unseen on the placed design of 1.4 (``make check-floorplan-selftest-1.4`` failed its
channels case at fdf0c83). Since 4bb7dc4 a channel must span the banks' height and every point of it
without a blockage must lie in a spare group; the self-test passes, and a copy of the placed DEF with
a middle piece removed fails with 2,272 points uncovered. The shift simulation of the routed netlist
with ``--unscanned 'spare_*_DFFHQNx1_*' 243`` instead of 244 ended in ``scan: 244 unscanned cells match
spare_*_DFFHQNx1_*, expected 243`` and ``scan: FAIL`` with exit code 1.
