Release sign-off run
====================

The release run is ``make signoff`` in a clean checkout of 61efbbc, started with an empty build folder:
synthesis, the layout flow to GDS, the routed ECO, the project's own checks and then
``signoff run signoff/txbf.toml --record -j 6``. It took 66 minutes on this machine, and the sign-off
command ended with::

   SIGNOFF PASS txbf: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

runs/signoff_release.txt holds the command's summary and runs/signoff.csv the figures that it recorded.
The lock check had nothing to compare in the clean checkout, which lies outside the project's own
folder; ``signoff lock`` in the project's folder passed on the same commit (1 of 1 locked files equal).

Figures
-------

======================================== ==================================================
Figure                                   Release run
======================================== ==================================================
setup slack, worst of modes and corners  +20.3 ps
hold slack, worst of modes and corners   +9.5 ps
static IR drop                           VDD 1.29% (9.03 mV), VSS 1.27% (8.86 mV)
power (workload, TT)                     78.8 mW
cell area                                20,076 um2 (core 54,338 um2, die 56,873 um2)
synthesized cells                        102,485
wire length                              1.227 m
bench and gate-level runs                16 of 16 and 24 of 24 items
coverage                                 lines 99.09%, branches 98.25%
mutants                                  28 of 30, and 17 of 20 in control logic
equivalence with the synthesized netlist 247 outputs and 24,657 registers proved equal
rule check                               0 violations in the 125 sampled windows of 624
======================================== ==================================================

These equal the layout checks of run 14 (runs/signoff_layout_3.txt) in every figure that both report,
so the build repeats from a clean checkout.

The project's own checks in the same run all passed: the floorplan and scan-target check on the
floorplan and on the placed design, the bit-slice sites and chains on the routed design (4,707 of 4,707
slice flops at their sites, eight chains of 3,082), the scan shift simulation through all eight chains
(3,594 cycles), the four-state reset simulation of the RTL and of the netlist (442 checks each), the
clock report and the routed timing by class. The clock report, at TT on placement parasitics of the
tree:

.. code-block:: text

   clock    sinks        count    min_ps   mean_ps    max_ps   skew_ps
   core_clk registers    24515     262.8     276.2     313.3      50.5
   core_clk macros           8     238.2     241.6     248.2      10.0
   cfg_clk  registers      141     258.7     262.7     266.9       8.1
   worst clock-pin slew 41.7 ps at u_stack.g_bank[3].data_q[95]$_DFF_P_/CLK (limit 60 ps)

The skew of the core_clk registers rose from 27.0 ps on 525853e to 50.5 ps; sign-off's clock checks
pass, and timing with the tree met in every mode and corner.

Notes of the run
----------------

The command's notes that bound these figures:

- The SRAM has typical timing views only, so paths through the banks at SS and FF, and the power and
  drop of the banks, are estimates.
- Equivalence was judged with scan_en at 0, without the scan outputs, and 1,721 of 76,327 compare points
  rest on 20,000 random cycles rather than a proof.
- Activity comes from a run without cell delays, so glitch power is left out.
- The rule check ran on 125 of the die's 624 windows; 86,713 markers lie in 14 rules that stock blocks
  break too and are not judged.
- Two mutants of all modules (15, 18) and three of control logic (93, 94, 97) survived, as in earlier
  runs (runs/function.rst).

Further rule-check draws
------------------------

``make drc-seeds`` runs the rule check on the same layout with ``--seed 2`` and ``--seed 3``, each into a
folder of its own. scripts/drc_windows.py locates each sampled window by the centre of its smallest
layer's box.

========== ==================== ======================= ========== ===================================
Draw       Command              Windows (distinct       Violations Markers of rules that stock blocks
                                centres found)                     break, not judged
========== ==================== ======================= ========== ===================================
default    ``make signoff``     125 (121)               0          86,713 in 14 rules
seed 2     ``make drc-seeds``   125 (123)               0          88,905 in 15 rules
seed 3     ``make drc-seeds``   125 (124)               0          85,621 in 15 rules
========== ==================== ======================= ========== ===================================

Together the three draws cover 259 distinct window centres of the die's 624 windows, about 41% of the
die; runs/drc_windows.txt lists them by row. Where two windows' smallest layers share a centre they
count once, so the counts are a little low. The other 59% of the die has not been rule-checked.
