Release sign-off runs
=====================

A release run is ``make signoff`` in a clean checkout, started with an empty build folder. Since release
1.1 it builds both releases: synthesis, the layout flow to GDS and the routed timing ECO of 1.0.1, then
the ECO of 1.1 on that database (runs/eco_1.1.rst), the project's own checks on each database, and
``signoff run --record -j 6`` on signoff/txbf.toml and on signoff/txbf_1.1.toml. The run of cfbb8c0
(release 1.1) took 136 minutes on this machine, and the sign-off command ended with::

   SIGNOFF PASS txbf: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS txbf_1.1: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

runs/signoff_release.txt and runs/signoff_release_1.1.txt held the command's summaries (at cfbb8c0) and runs/signoff.csv
the figures that it recorded. The rows of txbf came out equal to the byte to those of the release run of
0d4dda3 (release 1.0.1, 64 minutes), so the build of 1.0.1 repeats exactly. The lock check had nothing to
compare in the clean checkout, which lies outside the project's own folder; ``signoff lock`` in the
project's folder passes. Release 1.0 was the same run on 61efbbc, 66 minutes long, with the same verdict.
A run of e40b009 before 1.0.1 failed the grid check alone, on filler cells left off the supply nets
(runs/closure.rst).

Release 1.4.1, runs of 58767a6 and 640ad9f
-------------------------------------------

Since release 1.4.1 ``make signoff`` gives the current release alone: the layouts of 1.4 (the frozen
start) and 1.4.1, the own checks of 1.4.1, the sign-off command with ``--record``, the port report and
the abstract check of 1.4.1 against 1.4. ``make signoff-1.4`` gives 1.4 and 1.3 as before.

The first release run, ``make signoff THREADS=8 SIGNOFF_JOBS=8`` in a clean checkout of 58767a6 laid
out as CI's with the locked files beside it, gave ``SIGNOFF PASS txbf_1.4.1: 29 passed``, but the own
check reset-x stopped on ``build/eco/1.4.1/tie_cells_slvt.v: cannot read this file``: make signoff did
not write the SLVT tie cell models that the four-state RTL run reads, which only make own-checks-1.4
did. 640ad9f adds them to the target. The release run of 640ad9f, in a new clean checkout laid out the
same way with an empty build folder, took 47.8 minutes (layouts and own checks 12 minutes, sign-off 36)
and ended with::

   SIGNOFF PASS txbf_1.4.1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The lock check compared the locked files, unchanged. runs/signoff_release_1.4.1.txt holds the summary,
whose 18 rows are new in runs/signoff.csv and equal to the byte to those that the run of 58767a6
recorded. Every own check of 1.4.1 passed (floorplan and spare checks on the placed and routed design,
slice sites, chains, port cells, scan shift through the eight chains, the four-state runs of the RTL and
netlist with 442 checks each, clock and route reports) but the global-route overflow (108 tracks
against 104), which signoff/pending lists, so make exited 2 on that step alone. The port report gives
pc_tlast and pc_tuser +57.1 ps at SS (pc_tuser[8]), and the abstract check of 1.4.1 against 1.4 passed
(402 pins with the same layers and shapes, the outline and the supply shapes on M9). The routed DEFs
of 1.4.1 and 1.4 have the MD5 sums 9998f5ab1f2a3dbba452c163840055e5, as in the working build, and
054b88f71c9ffbbe2e04a5f949281784, as in the release run of 45a749a.

Against the release run of 1.4, the crossings check now searches the shift mode too (4 items against
2), because scan_en is no longer held at 1 there, and the slack check times scan_en's paths in it;
setup and hold remain set by the func mode (+16.0 ps at SS and +2.5 ps at FF).

Release 1.4, run of 45a749a
---------------------------

Since release 1.4 ``make signoff`` gives the two current releases, 1.4 and 1.3, and ``make
signoff-older`` the others. The release run of 1.4 was made in a clean checkout of 45a749a laid out as
CI's, with the locked files beside it and an empty build folder: ``make signoff THREADS=8
SIGNOFF_JOBS=8`` from 04:24. It synthesized and laid out 1.4, 1.3 and 1.2 and ran the own checks of
1.4, and at 05:13 the machine's memory ran out while a sign-off run of the qualification trial and two
rule-check draws shared it: the kernel stopped the sign-off run of 1.4 after 7 of its checks had
passed. The same command was started again at 05:14 in the same checkout. It found every layout up to
date, ran the own checks of 1.4 again and the sign-off command on 1.4 (until 06:02) and 1.3 (until
06:48), the port reports of both and the abstract check of 1.4 against 1.3, and ended with::

   SIGNOFF PASS txbf_1.4: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS txbf_1.3: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Both lock checks compared the 57 locked files, unchanged. runs/signoff_release_1.4.txt holds the
summary of 1.4, whose 18 rows are new in runs/signoff.csv; the rows of txbf_1.3 came out equal to the byte to those of the
release run of fee1b63, and runs/signoff_release_1.3.txt holds this run's summary of 1.3. The own checks of both databases
passed but for the core_clk skew of 1.4 (43.9 ps against 40 ps), which signoff/pending lists, so make
exited 2 on that step alone. The abstract check of 1.4 against 1.3 passed (402 pins with the same
layers and shapes, the outline and the supply shapes on M9). ``make views`` (after pulling 5bda6eb,
whose choice of the reference registers it needed) and ``make views-1.3`` then passed their check at
SS, TT and FF in the same checkout (runs/views.rst). The routed DEF of 1.4 has the MD5 sum of that of
the working folder on which the qualification trial and the rule-check draw ran, and the two GDS files
differ only in the time stamps of their library and structure records.

The first release run, of 74aee5a, had failed sign-off's LVS of 1.4 on 28 n-wells of the spare groups
in the channels (runs/release_1.4.rst), with 28 checks passed; 45a749a adds their taps.

All four releases, run of fee1b63
---------------------------------

Since fee1b63 ``make signoff`` gives all four releases. Its release run was made in a clean checkout of
fee1b63 laid out as CI's, with the locked files beside it, and an empty build folder: ``make signoff
THREADS=8 SIGNOFF_JOBS=8``, from 20:05 to 23:58 (3 hours 52 minutes, 25.7 GB at most in memory). It
built the four layouts (1.3, 1.0.1, the ECO of 1.1 and 1.2), ran the own checks and the sign-off
command with ``--record`` on 1.3 (until 21:21) and 1.2 (until 22:12), the port reports of both and the
abstract check of 1.3 against 1.2, then the own checks and sign-off of 1.0.1 (until 23:05) and 1.1
(until 23:57), and the abstract check of 1.2 against 1.1. The sign-off command ended with::

   SIGNOFF PASS txbf_1.3: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS txbf_1.2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS txbf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS txbf_1.1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Each lock check compared the 57 locked files, unchanged, so the two older releases too are now signed off
with the lock compared. runs/signoff_release_1.3.txt, runs/signoff_release_1.2.txt,
runs/signoff_release_1.1.txt and runs/signoff_release.txt (1.0.1) now hold this run's summaries (those of
the earlier release runs are in the history: a7d4125 for 1.3, 761a4a5 for 1.2, cfbb8c0 for 1.1). The
run's --record left runs/signoff.csv as it was, so every recorded figure of the four configurations
equals to the byte that of the earlier release runs, and the routed DEFs of 1.3 and 1.2 have the MD5
sums of those on which the whole-die rule checks ran. Both abstract checks passed (402 pins with the same
layers and shapes). make exited 2 on one step alone: ``make figures-1.2`` failed on the overflow goal
of 1.2 (104 tracks, goal 0), which signoff/pending lists; every other own check passed. ``make views`` and
``make views-1.2`` then ran in the same checkout (66 s) and passed their check at SS, TT and FF
(runs/views.rst).

Release 1.3
-----------

The release run of 1.3 was made in a clean checkout of 942d308 laid out as CI's, with the locked files
beside it (the lock folder next to the checkout), so that its lock check compared them: ``make signoff THREADS=8
SIGNOFF_JOBS=8``, started with an empty build folder at 16:54. It synthesized the patched copy of 1.3 at
833 ps, laid it out (six minutes), ran the own checks of 1.3 (all passed, with 1,569 hold buffers, 103
tracks of overflow, 33.9 ps of skew and 50.6 ps of clock-pin slew) and the sign-off command on
signoff/txbf_1.3.toml with ``--record`` (58 minutes), which ended with::

   SIGNOFF PASS txbf_1.3: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

runs/signoff_release_1.3.txt held its summary (at a7d4125), and its 18 rows of txbf_1.3 are in runs/signoff.csv. Its
routed DEF has the MD5 sum of that of run 25, and its figures equal those of the whole sign-off run of run
25 but for the RTL simulation time. The lock check passed, 57 locked files unchanged.

The run of 942d308 then failed on 1.2. Its make signoff built no layout of 1.1, but the frozen check of
1.2 starts from the routed DEF of 1.1, so that check ended in an error (``frozen.start: there is no file
build/flow/results/asap7/txbf/base_1.1/6_final.def``). While it ran the disk of the machine filled,
which ended the run. 73835c3 makes make signoff build the ECO of 1.1 too. In the same checkout, after pulling 73835c3,
the rest of what make signoff now does was run by hand, in its order (62 minutes): ``make eco-idle``
(1.0.1 to GDS and the ECO of 1.1), ``signoff run signoff/txbf_1.2.toml --record -j 10``, the port
reports of 1.3 and 1.2, ``make abstract-lefs`` and ``make abstract-check``. The own checks of 1.2 had
passed in the first part, but for the overflow figure that signoff/pending lists. It ended with::

   SIGNOFF PASS txbf_1.2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

with the lock compared, and the rows of txbf_1.2 in runs/signoff.csv came out equal to the byte to those
of the release run of 761a4a5. The abstract check of 1.3 against 1.2 passed (402 pins with the same
layers and shapes, the outline and the 65 supply shapes on M9). ``make views`` (after pulling 70427e2,
whose fix of the view SDC's name it needed) and ``make views-1.2`` then passed their checks at SS, TT and
FF (runs/views.rst). Releases 1.0.1 and 1.1 were not signed off again in this checkout (``make
signoff-older``); their verdicts are those of the release run of 761a4a5, which compared no lock.

Release 1.2
-----------

The release run of 761a4a5 (``make signoff THREADS=8`` in a clean checkout, 194 minutes) built 1.0.1,
the ECO of 1.1 and the layout of 1.2, ran the own checks on all three databases and the sign-off command
on the three configurations, then the port report and the abstract check of 1.2. It ended with::

   SIGNOFF PASS txbf: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS txbf_1.1: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS txbf_1.2: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

The rows of txbf and txbf_1.1 in runs/signoff.csv came out equal to the byte to those of cfbb8c0, and
the 18 rows of txbf_1.2 were added. runs/signoff_release_1.2.txt held the summary of txbf_1.2 (at 761a4a5): setup
+21.9 ps and hold +1.9 ps over both modes and all corners, power 56.3 mW (25.3 mW of it in the banks),
cell area 19,455 um2, static drop VDD 1.83% and VSS 1.15%, DRC 0 in 125 windows, equivalence of 247
outputs and 24,665 registers, mutants with the five survivors of 1.1, and the frozen ports, pins, pin
order and outline of 1.1. The make target itself exited 1, only because make figures-1.2 failed on the
overflow goal of 1.2 (104 tracks), which signoff/pending lists; every other own check passed, and the
abstract check of 1.2 against 1.1 passed. The VDD drop of 1.2 is higher than that of 1.1 (1.51%) at
lower power; where its worst point lies was not traced. ``make views``, ``make views-1.1`` and ``make
views-1.0.1`` in the same checkout then passed their check at SS, TT and FF.

Figures
-------

======================================== ======================================== ======================================== ========================================
Figure                                   1.1 (cfbb8c0)                            1.0.1 (0d4dda3, and again in cfbb8c0)    1.0 (61efbbc)
======================================== ======================================== ======================================== ========================================
setup slack, worst of modes and corners  +27.8 ps                                 +27.8 ps                                 +20.3 ps
hold slack, worst of modes and corners   +8.6 ps                                  +8.6 ps                                  +9.5 ps
static IR drop                           VDD 1.51% (10.6 mV), VSS 1.28% (8.93 mV) VDD 1.51% (10.6 mV), VSS 1.28% (8.93 mV) VDD 1.29% (9.03 mV), VSS 1.27% (8.86 mV)
power (workload, TT)                     79.6 mW                                  79.6 mW                                  78.8 mW
cell area                                20,455 um2                               20,454 um2                               20,076 um2
synthesized cells                        102,909 (the patched copy)               102,485                                  102,485
placed cells                             129,501                                  129,490                                  -
wire length                              1.239 m                                  1.239 m                                  1.227 m
bench and gate-level runs                16 of 16 and 24 of 24 items              16 of 16 and 24 of 24 items              16 of 16 and 24 of 24 items
coverage                                 lines 99.09%, branches 98.26%            lines 99.09%, branches 98.25%            lines 99.09%, branches 98.25%
mutants                                  28 of 30, 17 of 20 in control logic      28 of 30, 17 of 20 in control logic      28 of 30, 17 of 20 in control logic
equivalence with the synthesized netlist 247 outputs, 24,657 registers            247 outputs, 24,657 registers            247 outputs, 24,657 registers
frozen (start: 1.0.1 routed DEF)         6 of 6 kept, 11 cells added, 0 moved,    -                                        -
                                         removed or resized, 28 nets rerouted
rule check                               0 violations in 125 of 624 windows       0 violations in 125 of 624 windows       0 violations in 125 of 624 windows
======================================== ======================================== ======================================== ========================================

In 1.1 setup at TT and FF read +206.4 and +269.7 ps against +206.6 and +271.2 ps in 1.0.1. Every worst
path of the slack check, in each mode and corner, starts and ends where it does in 1.0.1, within 1.7 ps. The synthesis of the patched copy,
which sign-off compares the ECO's netlist with, has 424 more cells than that of 1.0.1, because synthesis
optimizes the whole design again; the layout of 1.1 has the 11 cells of the ECO on top of 1.0.1.

Core and die (54,338 and 56,873 um2) are those of the frozen outline in both. The worst VDD drop of
1.0.1 is at clkbuf_7_2__f_core_clk (77.6, 87.2 um), in the logic above the west banks. The figures of 1.0.1 equal those of the e40b009 run in every
figure that both report but the drop, which moved by at most 0.003 points on a rail once the filler and
decap cells were connected; the layouts differ only in those connections.

The project's own checks in the release runs of 0d4dda3 and cfbb8c0 all passed on 1.0.1: the floorplan and scan-target check
on the floorplan and on the placed design, the bit-slice sites, chains and port cells on the routed
design (4,707 of 4,707 slice flops at their sites, eight chains of 3,082, 380 of 380 cells on port nets
within 10 um of their pins), the scan shift simulation through all eight chains (3,594 cycles), the
four-state reset simulation of the RTL and of the netlist (442 checks each), the clock report and the
routed timing by class. The clock report, at TT on placement parasitics of the tree:

.. code-block:: text

   clock    sinks        count    min_ps   mean_ps    max_ps   skew_ps
   core_clk registers    24515     266.7     277.7     313.4      46.6
   core_clk macros           8     249.3     259.0     265.4      16.2
   cfg_clk  registers      141     260.0     264.0     267.7       7.6
   worst clock-pin slew 42.3 ps at u_stack.g_bank[3].data_q[95]$_DFF_P_/CLK (limit 60 ps)

Notes of the run
----------------

The command's notes that bound the figures of 1.0.1:

- The SRAM has typical timing views only, so paths through the banks at SS and FF, and the power and
  drop of the banks, are estimates.
- Equivalence was judged with scan_en at 0, without the scan outputs, and 1,727 of 76,327 compare points
  rest on 20,000 random cycles rather than a proof (1,721 in 1.0).
- Activity comes from a run without cell delays, so glitch power is left out.
- The rule check ran on 125 of the die's 624 windows; 87,001 markers lie in 14 rules that stock blocks
  break too and are not judged (86,713 in 1.0).
- Two mutants of all modules (15, 18) and three of control logic (93, 94, 97) survived, as in earlier
  runs. The project's own proofs have since shown 15, 18 and 97 equivalent to the original RTL
  (runs/function.rst), which the mutant check does not read.

Whole-die rule check of 1.2, 1.3 and 1.4
----------------------------------------

Sign-off's rule check runs the kit's deck on 125 of the die's 624 windows of 10 um a draw, and
``--seed`` draws others. ``make drc-cover-1.2`` and ``make drc-cover-1.3`` (scripts/drc_cover.py) draw
it seed after seed, each draw with its own folder, and record the windows of each (runs/drc_cover_1.2.txt,
runs/drc_cover_1.3.txt). Every draw passed with 0 violations. The draws do not reach the whole die in
practice: they favour windows with standard cells. In the 8 draws of 1.2 (1,000 windows drawn) the 273
windows of columns 0 to 10 and 38 to 47, over and beside the banks, were drawn 106 times, and columns 1, 5
and 47 never; each further draw added fewer new windows (125, 86, 59, 37, 32, 22, 18 and 13). At that rate
every window would take about a hundred draws of some 25 minutes each. signoff/pending keeps both items
open with a reason that starts with 'tool:', and the project's stand-in checks the rest.

The stand-in, ``make drc-whole-1.2`` and ``make drc-whole-1.3`` (scripts/drc_whole_die.py), runs the
flow's KLayout deck of the kit on each window that the draws' record lists as missing: the window is
clipped from the release GDS with a halo of 2 um, flattened, and checked alone, six at a time; markers
in the halo, where the clip cut shapes, are left out. The banks, whose GDS cell is empty, are taken as
their LEF pins, as sign-off takes them, so that the vias of the bank grid land on the M4 supply stripes.
The rules that the stand-in does not judge are those whose markers sign-off's own draws of the same
layout list (15 rules, such as V7.M8.AUX.2 and M1.S.2); any other marker in a window fails it. Two kinds
are counted apart: markers whose edges all lie on a bank's own pins (M4.S.2 between a supply stripe's
end and a signal pin 24 nm from it, inside the bank's LEF), and those of the latch-up rule ACTIVE.LUP.1,
which reaches 30 um to a tap, further than a window can carry (a flat window with that halo took over
20 GB and was stopped). That rule is judged on the whole die from the routed DEF instead: every cell lies
within 30 um of a tap cell in its own row. ``make drc-whole-selftest`` shows the stand-in failing on two
M3 wires 10 nm apart put into window (20,6) (M3.S.2, M3.S.4-5 and M3.S.6 flagged), on an M4 wire 10 nm
from a bank's signal pin in window (3,1) (M4.S.1 flagged, not taken as the bank's), and on the DEF of
1.2 with its tap cells made fillers (every cell beyond reach).

======= ============ =============== ============================================= ==================
Release Draws        Windows drawn   Stand-in on the other windows                 Whole die
======= ============ =============== ============================================= ==================
1.2     8, 0 viol.   392 of 624      232 windows in 21.7 min, 0 judged markers;     624 of 624, clean
                                     702 bank-pin and 68 latch-up markers apart;
                                     272,680 cells within 30 um of a tap
1.3     3, 0 viol.   274 of 624      350 windows in 45.5 min, 0 judged markers;     624 of 624, clean
                                     900 bank-pin and 140 latch-up markers apart;
                                     272,166 cells within 30 um of a tap
1.4     3, 0 viol.   275 of 624      349 windows, 0 judged markers; 872 bank-pin    624 of 624, clean
                                     and 136 latch-up markers apart; 276,407 cells
                                     within 30 um of a tap
1.4.1   3, 0 viol.   273 of 624      351 windows in 40.4 min, 0 judged markers;     624 of 624, clean
                                     864 bank-pin and 136 latch-up markers apart;
                                     273,170 cells within 30 um of a tap
======= ============ =============== ============================================= ==================

The draws and the stand-in of 1.4 ran on this machine's build of the release layout (routed DEF MD5
054b88f71c9ffbbe2e04a5f949281784, that of the release run of 45a749a; the GDS differs from the release
run's only in the dates of its library and structures). The first two draws ran while the release was
recorded, and a first run of the stand-in was stopped then, part way; the third draw (seed 3, 22 minutes
with four jobs, 63 new windows) and the stand-in on the 349 windows left (14.9 minutes with six jobs,
181 windows read again from reports of the stopped run on the same GDS and deck; 196 minutes of deck
time in all) finished it on 2026-12-25 at 11211d8 and cdc1dec, which differ in records only. The rules
not judged are those that the three draws list; in the windows of the stand-in LIG.LISD.S.7 has 596
markers against 20 on 1.3, and V1.S.4, absent on 1.3, 134, both in the list of rules that stock blocks
break, which sign-off does not judge either; where they come from was not traced.

The draws and the stand-in of 1.4.1 (``make drc-die-1.4.1``) ran after the release run of 640ad9f on
the working build of the same layout (routed DEF MD5 9998f5ab1f2a3dbba452c163840055e5, that of the
release run): three draws of sign-off's check (seeds 1 to 3, two at a time with four jobs each, 125, 87
and 61 new windows) and the stand-in on the 351 windows left (40.4 minutes with six jobs, 236.6
minutes of deck time). In the stand-in's windows LIG.LISD.S.7 has 668 markers and V1.S.4 144, as on
1.4 and in rules that sign-off does not judge.

The 'tool:' row of 1.4.1 was tried again on 2026-12-26 at a1c6dc1 with signoff 1.6d, the version of the
release run, on the same build (``signoff run signoff/txbf_1.4.1.toml --only drc --seed 4``, 19.7
minutes with four jobs). The fourth draw passed with 0 violations on its 125 windows, 36 of them new, so
four draws reach 309 of 624 windows, and the command's help still says that a die of over 36 windows is
checked on a fifth of them a run. The draw is not in runs/drc_cover_1.4.1.txt, whose three draws set the
windows of the stand-in, so the stand-in checked the 36 windows as well.

Both stand-in runs were made on this machine's build of the release layouts, whose routed DEFs have the
MD5 sums of those of the release run of fee1b63, with the draws of the same layouts. The deck ran on each
window once (21.7 minutes for 1.2 and 45.5 for 1.3 with six jobs; 126 and 267 minutes of deck time); the
records runs/drc_whole_1.2.txt and runs/drc_whole_1.3.txt, which give each window and rule, were then
written again from those reports by the script as committed with them, which reads a window's report
again while the layout's GDS and the deck are the same (an MD5 stamp beside each report). ``make drc-whole-compare-1.2`` ran the stand-in on the 125 windows of sign-off's eighth draw of 1.2,
which passed there (runs/drc_whole_1.2_seed8.txt, 27.6 minutes): it passed too, with 0 judged markers,
and its markers of the rules not judged match sign-off's list of that draw (drc/violations.txt) rule by
rule within half a percent, but for M4.S.3 (96 against 32):

============== ======== ==========
Rule           sign-off stand-in
============== ======== ==========
GATE.S.1       132      132
LIG.LISD.S.7   4        4
LIG.S.4-5      7,609    7,617
M1.S.2         7,706    7,706
M4.S.3         32       96
M4.S.4         25       25
M4.S.5         4,799    4,799
M5.S.5         1,252    1,252
V0.S.1         723      724
V2.M3.AUX.2    7,430    7,430
V4.M5.AUX.2    14,863   14,863
V5.M6.AUX.2    19,097   19,126
V6.M7.AUX.2    2,744    2,744
V7.M8.AUX.2    16,905   16,940
============== ======== ==========

Sign-off's list has neither the 32 markers between the banks' own pins (M4.S.2) nor the 90 latch-up
markers (ACTIVE.LUP.1) that the stand-in counts apart in those windows. What the stand-in does not
see: markers that only a window larger than 14 um would show, other than latch-up (the deck has no
density rule), and any difference between the flow's deck and the deck that sign-off runs.

Further rule-check draws
------------------------

``make drc-seeds`` runs the rule check on the release layout with ``--seed 2`` and ``--seed 3``, each into
a folder of its own, and it ran in the clean checkouts of both releases. scripts/drc_windows.py locates each sampled window by the centre of its smallest
layer's box.

======= ========== ==================== ======================= ========== ==============================
Release Draw       Command              Windows (distinct       Violations Markers of rules that stock
                                        centres found)                     blocks break, not judged
======= ========== ==================== ======================= ========== ==============================
1.0     default    ``make signoff``     125 (121)               0          86,713 in 14 rules
1.0     seed 2     ``make drc-seeds``   125 (123)               0          88,905 in 15 rules
1.0     seed 3     ``make drc-seeds``   125 (124)               0          85,621 in 15 rules
1.0.1   default    ``make signoff``     125 (121)               0          87,001 in 14 rules
1.0.1   seed 2     ``make drc-seeds``   125 (123)               0          90,030 in 14 rules
1.0.1   seed 3     ``make drc-seeds``   125 (124)               0          86,648 in 14 rules
1.1     default    ``make signoff``     125 (121)               0          87,004 in 14 rules
1.1     seed 2     signoff, see below   125 (123)               0          90,053 in 14 rules
1.1     seed 3     signoff, see below   125 (124)               0          86,649 in 14 rules
======= ========== ==================== ======================= ========== ==============================

On each layout the three draws together cover about 41% of the die's 624 windows: 259 distinct window
centres on 1.0 and 263 on 1.0.1. runs/drc_windows.txt (1.0) and runs/drc_windows_1.0.1.txt list them by
row. The seed 2 and 3 draws on 1.0.1 took 826 s and 754 s. Where two windows' smallest layers share a centre they
count once, so the counts are a little low. The other 59% of the die has not been rule-checked.

On 1.1 the two further draws ran in the clean checkout of cfbb8c0 after its release run, as ``signoff
run signoff/txbf_1.1.toml --only drc --seed N --out build/signoff/drc11_seed_N -j 4`` for N = 2 and 3
side by side (1,250 s each), since ``make drc-seeds`` runs the configuration of 1.0.1 only.
runs/drc_windows_1.1.txt lists their windows. Two windows of the seed 2 draw hold the eleven gates of
the ECO: on their device layers they span x = 342.2 to 353.3 um and 352.0 to 363.0 um, both from y = 0
to 9.9 um, so ten gates lie wholly inside a checked window and the eleventh (x = 363.15 to 363.47 um)
in part. Neither window has a violation.
