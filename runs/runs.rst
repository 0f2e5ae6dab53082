Runs
====

Every run that decided something, newest last. WNS and TNS are setup slack at the slow corner in func
at the last stage reached: from placement parasitics up to run 8, sign-off's extracted figures where a
row says so. Runs 1 to 5 had no timing repair at placement. Hold is the worst hold slack over the
corners, overflow the global router's tracks over the adjusted capacity, DRC the router's final count.
Cells are the placed standard cells that ``make place-report`` counts, scan cells included and taps
left out (run 15 places 6,665 taps besides its 111,281 cells). Area is standard-cell area without the
banks.

=== ========================================= ======== ======= ======== ======== ======== ======== ===== ======== ========
No. Run                                       Commit   Stage   WNS ps   TNS ps   Hold ps  Overflow DRC   Cells    Area um2
=== ========================================= ======== ======= ======== ======== ======== ======== ===== ======== ========
1   port shell, floorplan and grid trial      none     place   +111.8   0        -        -        -     4,363    -
2   four lanes, first full placement          76e4b5b  place   -31.4    -621     -        -        -     135,720  21,105
3   four lanes, bank registers fixed          897b1bf  place   -180.8   -23,009  -        -        -     136,912  -
4   four lanes, slices in the middle 40%      897b1bf  place   -118.0   -17,389  -        -        -     136,563  -
5   three lanes                               1cea39c  place   -46.1    -1,715   -        -        -     134,127  20,627
6   clock gates inferred, new slice sites     bf49561  place   -91.9    -443     -        -        -     110,590  -
7   repair before legalization                bf49561  place   -59.0    -84      -        -        -     110,874  -
8   repair after legalization                 77df046  place   +21.0    0        -        -        -     111,868  -
9   tree, route (25% reserve), fill failed    77df046  route   +24.4    0        +9.9     2,566    0     -        -
10  10% horizontal reserve, RVT fill          beed932  GDS     +17.7 s  0        +3.7 s   98       0     -        -
11  scan inputs buffered, whole sign-off      e155c83  GDS     -6.2 s   -12.6 s  +6.2 s   133      0     -        20,238 s
12  trees balanced, outline frozen            525853e  GDS     +5.2     0        +9.7     78       0     -        -
13  slice bands by share, slanted (trial)     -        GRT     +22.1    0        +10.0    6        -     111,784  -
14  new grid, hold at 3 corners, routed ECO   61efbbc  GDS     +20.3 s  0        +9.5 s   78       0     111,758  20,076 s
15  port buffers at their pins                0d4dda3  GDS     +27.8 s  0        +8.6 s   85       0     111,281  20,454 s
16  release 1.1: idle-value ECO on run 15     cfbb8c0  GDS     +27.8 s  0        +8.6 s   -        0     -        20,455 s
17  1.2: scan order after the tree            -        GRT     -        -        -        85       -     -        -
18  1.2: missed ends only, bank clocks ahead  da4950d  GDS     +20.2 s  0        +2.1 s   219      0     117,735  19,572
19  1.2: all nets routed again after repair   -        GRT     -        -        -        140      -     -        -
20  1.2: nine-pin muxes padded                -        GRT     -        -        -        83       -     -        -
21  1.2: array flops in 18 bands (trial)      -        GRT     -        -        -        357      -     -        -
22  1.2: gate move within reach, leaf price   d062469  GDS     +21.9 s  0        +1.9 s   104      0     117,134  19,455
23  1.3: synthesis at 833 ps, 1.2 settings    492b9d3  GDS     +12.8 s  0        +2.0 s   89       0     118,463  19,563 s
24  1.3: tree skew bounded, grid halo 0.9 um  ad86dda  GDS     0.0      0        +3.1     92       0     -        -
25  1.3: leaves of 16, bank gates reach 60 um 190328d  GDS     +10.9 s  0        +2.6 s   103      0     118,323  19,608 s
26  1.4: spares, tree bound 40 ps             0f30d19  GDS     -        -        -        108      0     -        -
27  1.4: bound 60 ps, spares off late leaves  -        GDS     -        -        -        88       0     -        -
28  1.4: spares by score, late leaves sized   45a749a  GDS     +14.7 s  0        +2.3 s   77       0     123,397  19,990 s
29  1.4.1: report tail mended, scan_en timed  -        CTS     -        -        -        -        -     -        -
30  1.4.1: scan reorder past hold buffers     640ad9f  GDS     +16.0 s  0        +2.5 s   108      0     120,938  19,775 s
=== ========================================= ======== ======= ======== ======== ======== ======== ===== ======== ========

Figures marked s are sign-off's (extracted parasitics, every mode and corner). runs/layout.rst records
runs 6 to 13, runs/closure.rst runs 14 and 15. Run 13 was a trial of slice sites that was not taken (no
commit holds it). Run 14 first ran from the content of 4aa700e (layout checks,
runs/signoff_layout_3.txt), and its release run from a clean checkout of 61efbbc (runs/signoff.rst). Run
15 is the release run of 0d4dda3 (release 1.0.1); a release run of e40b009 before it failed sign-off's
grid check only (runs/closure.rst). Run 16 is the release run of cfbb8c0 (release 1.1), an ECO on the routed
database of run 15 that adds 11 cells and routes 28 nets again without global routing of the rest, so it
has no overflow figure of its own (runs/eco_1.1.rst). Runs 17 to 22 lay out release 1.2 again inside the
outline of 1.1 (runs/release_1.2.rst); their cells count the routed standard cells without taps, and the
s figures of runs 18 and 22 come from sign-off's slack check on their routed databases, not a whole run.
Runs 23 to 25 lay out release 1.3, the 1.2 GHz grade, at 833 ps (runs/release_1.3.rst). Runs 26 to 28
lay out release 1.4 with its spare groups (runs/release_1.4.rst); run 28 was made at fdf0c83 and is the
release run of 45a749a, with the taps of the channel groups that its routed ECO adds, and its s figures
come from that run. Runs 29 and 30 lay out release 1.4.1 by the flow of 1.4 (runs/release_1.4.1.rst);
run 29 stopped in the clock tree stage on the scan reorder, and run 30 is the release run of 640ad9f,
whose s figures come from that run (the run of 58767a6 gave the same layout and figures). The s figures
of run 23 come from sign-off's slack, electrical, power, placement and routing checks, whose routing
check found 3 end-of-line markers on M2 that the router's own count did not, and those of run 25 from a
whole sign-off run of its routed database (29 checks passed, the record check waiting for a run with
--record).

Records
-------

- synthesis.rst: the first synthesis by unit, the choice of three lanes, the inferred clock gates of run
  6, and the cells of release 1.0.1 by unit from synthesis to routing.
- placement.rst: runs 2 to 5 and the final placement.
- layout.rst: runs 6 to 12, from the clock-gated netlist to GDS and the whole sign-off run.
- scan.rst: the scan shift simulation of the placed and routed netlists.
- views.rst: the hand-off views.
- function.rst: bench, coverage and mutants, with the mutant flow's failure on the unmutated design.
- equivalence.rst: the equivalence check of the placed netlist.
- closure.rst: run 14, hold at the CSR read crossing, the power grid, setup by class; run 15, port
  buffers at their pins.
- signoff.rst: the whole recorded sign-off runs of the releases and the further rule-check draws.
- eco_1.1.rst: run 16, the ECO of release 1.1 on the routed database of 1.0.1.
- eco_1.1_bench.rst: the bench patch of release 1.1 and its idle monitor, on the patched and frozen RTL.
- hold_1.1.rst: the hold buffers of release 1.1 by path class, stage and corner.
- correlation_1.1.rst: the flow's endpoint slack on release 1.1 beside sign-off's, and its cause.
- ci.rst: the time of each CI step.
- power_1.1.rst: sign-off's power of release 1.1 by kind of cell, by Vt, in the banks and in the clock
  tree.
- overflow_1.1.rst: the global-route overflow of release 1.1 by layer and region.
- release_1.2.rst: runs 17 to 22, the layout of release 1.2: hold repair, bank clocks, scan order and
  the three attempts on overflow.
- speed_1.2.rst: the routed database of 1.2 timed at 833 ps by path class, with the Vt swap of each
  class and the paths across the array's cuts, before the plan of 1.3.
- ir_1.2.rst: where the worst static drop of 1.2 lies and why it rose against 1.1.
- release_1.3.rst: runs 23 to 25, the layout of release 1.3 at 833 ps: synthesis at the faster clock,
  the skew bound, the clusters of clock gates and the bank clocks under a balanced tree.
- release_1.4.rst: runs 26 to 28, the layout of release 1.4 with spare groups: the clock tree and the
  spare flops' leaves, the taps of the channel groups after the first release run, cell counts, and
  the floorplan and shift checks seen failing.
- eco_trial_1.4.rst: the qualification trial of 1.4, a metal-only change on a copy of its routed
  database.
- release_1.4.1.rst: runs 29 and 30, release 1.4.1: the report tail and its test, scan_en timed in
  the shift mode, the scan reorder past hold buffers, and the own figures against 1.4.
- interface_1.4.1.rst: simulations of release 1.4.1 that corrected two statements of the txbf
  interface, fb_tready after a stop that meets a report being closed and the precoder beats after an
  abort.
- drc_cover_1.4.txt and drc_whole_1.4.txt: the draws of sign-off's rule check on the layout of 1.4 and
  the kit's deck on the windows that they missed (make drc-cover-1.4, drc-whole-1.4).
- drc_cover_1.4.1.txt and drc_whole_1.4.1.txt: the same for the layout of 1.4.1 (make drc-die-1.4.1).
- drc_cover_1.2.txt and drc_cover_1.3.txt: the windows of each draw of sign-off's rule check on the
  layouts of 1.2 and 1.3 (make drc-cover-1.2, drc-cover-1.3).
- drc_whole_1.2.txt and drc_whole_1.3.txt: the kit's deck on each window that those draws missed, and
  the tap reach on the routed DEF (make drc-whole-1.2, drc-whole-1.3); runs/signoff.rst, Whole-die rule
  check.
- numerics.rst: the output accuracy against a float64 precoder, which changed the arithmetic.
