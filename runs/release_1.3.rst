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

========================== ============== ==============
Synthesis                  1.2 at 941 ps  1.3 at 833 ps
========================== ============== ==============
cells                      102,362        103,761
registers                  24,656         24,656
area (um2, banks included) 27,300.8       27,453.3
estimated spare            27 ps          13 ps
worst estimated path       u_recon product  lane multiplier
========================== ============== ==============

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
