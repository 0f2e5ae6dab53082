Release 1.3 layout runs
=======================

Runs 23 to 25 lay out release 1.3, the 1.2 GHz grade (the plan is in doc/, *Release 1.3 plan*), from
the synthesis of its patched copy at 833 ps, with the settings of flow/1.3/config.mk. Run 23 used the
build folder of the variant release_1.3; runs 24 and 25 were made with ``GRADE_VARIANT=r24`` and
``r25`` so that a sign-off run could read one layout while the next was built. Every run used
``THREADS=8`` and went through detailed routing and the routed ECO, since a whole layout takes about
eight minutes. The figures are the flow's unless a line names sign-off. Skew and clock-pin slew come
from ``make clock-report`` at TT on the routed database, and hold buffers and overflow from
scripts/release_figures.py, as for 1.2.

Synthesis at 833 ps
-------------------

The routed database of 1.2 misses setup by 86.7 ps at 833 ps (*Release 1.2 at the 1.2 GHz grade*), on
deep multiplier logic that a Vt swap cannot close. Synthesis of the same RTL at 833 ps builds those
operators for the shorter clock. Its estimate of the layout meets 833 ps with 13 ps to spare, where the
synthesis of 1.2 estimated 27 ps at 941 ps, and it needs 1.4% more cells:

========================== =============== ===============
Synthesis                  1.2 at 941 ps   1.3 at 833 ps
========================== =============== ===============
cells                      102,362         103,761
registers                  24,656          24,656
area (um2, banks included) 27,300.8        27,453.3
estimated spare            27 ps           13 ps
worst estimated path       u_recon product lane multiplier
========================== =============== ===============

What each run changed
---------------------

Run 23 took the settings of 1.2 unchanged. It met setup and hold in sign-off's timing (``signoff run
signoff/txbf_1.3.toml --only slack,electrical,power,placement,routing``, folder r13_a): setup +12.8 ps
at SS and hold +2.0 ps at FF, with 20.4% SLVT cells and 19,563 um2 of cells. Its power was not
measured, because the copy then still ran its bench at 941 ps and the power check refuses a workload
at another period than the SDC's (DR-41). The routing check found 3 end-of-line spacing markers on M2
at one lane 0 register. Three own figures missed: core_clk skew 52.3 ps at TT (goal 40), clock-pin
slew 75.5 ps at u_recon.g_pass_stage[6].u_gate.u_icg/CLK (goal 60), where one leaf buffer drove three
of the RTL's clock gates up to 133 um apart, and the overflow came to 89 tracks.

The tree builder reported 94.9 ps of skew at CTS on the slow corner, against 75.8 ps in 1.2: with
nothing to bound it, it spends skew where timing gains. Run 24 bounded it (``-max_skew 60``) and
limited a leaf's span to 60 um, and moved the grid's top halo over the banks to 0.9 um. The skew at
TT fell to 35.9 ps. But the balanced tree left the banks' clock gates far from the buffers above them:
seven of the eight found no tree buffer within the 30 um reach of flow/1.2/bank_clocks.tcl, the banks
led the registers by about 10 ps instead of 40, and the repair after the tree put in 2,616 hold buffers
(879 in run 23), mostly at the bank inputs, for 3,038 in the routed database against a goal of 3,000.
The worst clock-pin slew, 67.7 ps, moved to a leaf that drove 28 clock gates of u_opnd, whose clock
pins load more than a register's.

Run 25 let the bank gates reach 60 um up the tree and limited a leaf to 16 sinks. Seven gates climbed
one level, and six banks now lead the mean register by 42 to 46 ps at SS (bank 6 by 26 ps, bank 7 by
7 ps).

==================================== ========= ========= ========= =========
Figure                               1.2       Run 23    Run 24    Run 25
==================================== ========= ========= ========= =========
setup at SS, flow (ps)               -         +1.1      0.0       +0.9
hold at FF, flow (ps)                -         +3.3      +3.1      +3.2
hold buffers in the routed database  2,005     1,051     3,038     1,569
core_clk skew at TT (ps)             34.5      52.3      35.9      33.9
worst clock-pin slew at TT (ps)      43.3      75.5      67.7      50.6
global-route overflow (tracks)       104       89        92        103
==================================== ========= ========= ========= =========

Every run ended detailed routing and the routed ECO with no router violation in the flow's count.

Sign-off of run 25
------------------

The routed database of run 25 went through a whole sign-off run in the main build area (``signoff run
signoff/txbf_1.3.toml -D layout=build/flow/results/asap7/txbf/r25_eco``, folder r25, 72 minutes at
``-j 6``). 29 checks passed, the lock among them. The record check failed only because
runs/signoff.csv had no row for txbf_1.3 yet, which a run with ``--record`` writes. Its goals:

============================= ========== ===========
Goal                          Limit      Run 25
============================= ========== ===========
period_ns                     0.833      0.833
period_cfg_clk_ns             1.666      1.666
power_mw (workload, TT)       68.0       60.3
cell_area_um2                 21,000     19,608
============================= ========== ===========

Setup is +10.9 ps at SS, +123.1 ps at TT and +178.1 ps at FF, and hold +9.9, +7.9 and +2.6 ps, in
both modes. The bench ran every one of its runs at 0.833 ns (16 of 16 items), the gate-level runs
passed 24 of 24, mutants 28 of 30 and 17 of 20 with the survivors of 1.2, and the rule check found no
marker in its 125 windows. The layout that ``make layout-1.3`` builds with the default variant name is
the same to the byte (the routed DEF of release_1.3_eco has the MD5 sum of that of r25_eco).

Static drop
-----------

The drop check gives 1.27% on VDD and 1.26% on VSS, against 1.83% and 1.15% in 1.2, at 60.3 mW
against 56.3 mW. ``scripts/ir_trace.py`` on the reports of the run (as ``make ir-trace`` does for a
release run) places the worst VDD node in lane 2, not above the banks:

.. code-block:: text

    VDD in 1.3: worst drop 8.92 mV (1.27%) at (344.47, 59.13) on M1, node of clkbuf_leaf_9_core_clk (BUFx12f_ASAP7_75t_L)
      rail at y 59.13: 60 vias up from M2, usually 5.4 um apart
      the rail at y 59.13 has no unbroken stretch without a via longer than 10.8 um
      cells within 5 um (box) in 1.3: 791, 505.5 uW
      same place in 1.2: 6.22 mV at (344.49, 59.13), g_lane[2].u_lane._12679_; worst within 1 um 6.24 mV

The rail above the banks, which carried the worst node of 1.2, now has a via stack every 5.4 um, since
the bank grid's top halo is 0.9 um. The new worst node is an ordinary regional drop: three leaf and
branch buffers of the clock tree stand within 1 um of each other among the lane 2 multiplier
registers, on a rail fed every 5.4 um, and the cells within 5 um draw 505.5 uW (430.4 uW in 1.2 at
the lower clock).

.. image:: ir_1.3_vdd.png
   :width: 700

Worst paths by class
--------------------

``make speed-analysis SPEED_ODB=build/flow/results/asap7/txbf/release_1.3_eco/6_final.odb
SPEED_SIGNOFF=build/signoff/r25 SPEED_DIR=build/speed_1.3 SPEED_OPTIONS=--all-paths`` times the
routed database of run 25 on the parasitics of its sign-off run, as the analysis of 1.2 did. No
endpoint fails in either mode at any corner. The worst setup slack at SS is +10.6 ps, and 3,473
endpoints lie within 108 ps of it. The twenty worst paths of each class (runs/speed_1.3_paths.tsv):

==================================== ===== ======== ====================== ======= ====== ======= =============== ======= ============
Class                                Paths Worst ps Levels, median (range) Cell ps Net ps Skew ps Start to end um Hops um Hops um, max
==================================== ===== ======== ====================== ======= ====== ======= =============== ======= ============
lane multipliers                     20    +12.7    26 (20-32)             736     5.5    -24     38              52      60
reconstructor and Newton multipliers 20    +13.0    20 (14-23)             740     4.0    -22     19              29      45
inverse square root                  20    +26.6    23 (17-24)             718     4.2    -18     26              37      50
triangular array                     20    +10.6    24 (21-26)             684     28.3   -51     103             137     165
CSR and clock crossings              6     +12.6    22 (16-23)             674     2.3    -41     11              21      38
ports, feedback stream               8     +55.0    5 (3-9)                196     35.1   -51     238             248     301
ports, precoder stream               20    +21.6    10 (9-11)              200     38.4   -       244             252     268
other                                20    +13.6    20 (17-27)             738     5.9    -14     27              31      84
==================================== ===== ======== ====================== ======= ====== ======= =============== ======= ============

The multiplier paths now take about 740 ps of cell delay where those of 1.2 took 820 ps, with more
levels of faster cells: the synthesis at 833 ps, not the layout, closed them. The triangular array
still carries the longest internal wires, and it holds the worst path of the block.

What was not checked
--------------------

Runs 23 and 24 had no whole sign-off run, and run 24 none at all; their figures are the flow's but
for those that name sign-off. The overflow of run 25, 103 tracks, stays within the 104 tracks of 1.2,
as its slice order and register places are those of 1.2; it was not worked on.
