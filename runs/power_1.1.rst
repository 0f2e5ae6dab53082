Power of release 1.1 by kind of cell
====================================

Sign-off gives release 1.1 (run 16, a clean checkout of cfbb8c0 after ``make signoff``) 79.6 mW at
TT in mode func on the sustained workload, against 76.0 mW that release 1.2 aims at. This record splits
that figure by kind of cell before any layout work, so that the next release can go after its causes.
Nothing was re-timed. Every figure below comes from the inputs and outputs of sign-off's power check of
that run (build/signoff/txbf_1.1/power and ../activity), grouped by our own scripts.

How sign-off makes the figure
-----------------------------

The power check loads the TT Liberty of all three Vt families and a copy of the SRAM model, the routed
database, the extracted TT parasitics and the port loads, and sets the activity of every pin from the
workload's simulation (the activity check's activity.tcl, 100% of 542,650 pins annotated). No clock is
defined in that session, so the clock pins simply toggle at their simulated rate (core_clk at 2.1254e9
transitions per second, that is 1,062.7 MHz). It writes internal, switching and leakage power for each
leaf instance to instances.tsv. These add up to 55.60 mW. Sign-off then adds power.macro_mw of the
limits file, 3.0 mW per fakeram_256x128, which the targets assume for each SRAM's array beyond its
Liberty, so that 55.60 + 8 x 3.0 = 79.60 mW. The notes of the check say that glitch power is left out
(the simulation has no cell delays) and that the SRAM power is an estimate.

By kind
-------

Kinds are taken by cell and by the instance names that the flow gives: the clock tree is ``clkbuf*``
and ``cfg_clk_delay*``, clock gates are the ICG cells (``clockgate$*`` and the bank gates ``u_icg``),
flops are every sequential cell (24,656 scan flops and the lockup latch), hold buffers ``hold*``,
repair buffers ``rebuffer*``, ``load_slew*`` and ``remap*``, port buffers ``input*`` and ``output*``,
scan buffers the scan_en tree and the scan port buffers, and the rest is logic. The clock network that
sign-off's clock grouping lists (clocks.log, 5,874 instances) is exactly the clock tree and the gates
above. Fill, decap and tap cells draw nothing and are left out of the cell count.

========================= ======= =========== ============ ========== ======== =====
Kind                      Cells   Internal mW Switching mW Leakage mW Total mW %
========================= ======= =========== ============ ========== ======== =====
banks                     8       22.87       0.04         1.03       23.94    30.1
clock tree                3,560   3.44        5.83         0.01       9.28     11.7
clock gates               2,314   1.10        0.01         0.01       1.12     1.4
flops                     24,657  8.94        0.79         0.08       9.81     12.3
hold buffers              13,748  0.10        0.03         0.01       0.15     0.2
repair buffers            10,918  0.48        2.53         0.07       3.08     3.9
port buffers              323     0.00        0.00         0.01       0.01     0.0
scan buffers              1,227   0.00        0.00         0.00       0.00     0.0
other logic               72,754  3.48        4.57         0.16       8.21     10.3
banks, 8 x power.macro_mw                                             24.00    30.1
total                     129,509 40.43       13.80        1.38       79.60    100.0
========================= ======= =========== ============ ========== ======== =====

The total agrees with sign-off's to the last digit (79.602 mW), and so do its internal, switching and
leakage parts (report.json). Note that switching power is booked to the cell that drives the net, so the
clock tree carries the charging of the flops' clock pins, and the flops carry their own internal power.
The 13,748 hold buffers cost area but almost no power (0.15 mW).

Leakage is small everywhere. By the Vt of each standard cell:

==== ======= ========== ========
Vt   Cells   Leakage mW Total mW
==== ======= ========== ========
L    104,670 0.17       26.94
SL   16,039  0.18       3.96
R    8,792   0.00       0.76
bank 8       1.03       23.94
==== ======= ========== ========

The bank row holds the SRAMs' Liberty power without the 24.0 mW that sign-off adds.

The banks
---------

The banks draw 47.94 mW, 60% of the block. Half of that is the flat 3.0 mW per SRAM of the limits,
which no change of the design moves. The other half comes from the fakeram Liberty, whose clock pin
costs 1.345 pJ on every edge, with no condition on ce_in. Its inputs (ce_in, we_in, addr_in, wd_in) cost
0.013 pJ per toggle, and the read data drive short nets. On the workload ce_in is high in 1.01% of the time in each
bank, so almost all of the Liberty part is the clock of idle cycles:

====================== ======
Bank power (8 banks)   mW
====================== ======
clock pin, every cycle 22.869
other pins (access)    0.003
read data nets         0.036
leakage                1.031
power.macro_mw, flat   24.000
total                  47.939
====================== ======

The access part is thus about 0.04 mW, and 22.87 mW follows the bank clock alone. Only a bank clock
that stops while ce_in is low would reduce it in this model. These figures rest on an abstract,
typical-only SRAM model and are estimates.

The clock tree
--------------

scripts/clock_loads.tcl takes every net driven by the clock tree or a clock gate and splits its load
on the extracted TT parasitics into wire and the clock pins that it drives. Each driver's switching power
(instances.tsv) is then shared out by those capacitances. "Above the gates" are the nets named after
the clock roots, that is the tree from the ports to the clock gates and the ungated flops.

=================== ===== ============ ==================
Clock net load      pF    Switching mW Above the gates mW
=================== ===== ============ ==================
wire                9.48  1.18         1.13
flop clock pins     12.12 1.26         1.17
clock gate pins     5.11  2.71         2.71
bank clock pins     0.20  0.10         0.10
clock buffer inputs 3.28  0.58         0.57
total               30.19 5.84         5.67
=================== ===== ============ ==================

Of the 3,560 clock buffers, the 907 above the gates draw 3.33 mW internal power and the 2,653 behind
them 0.11 mW. Almost all clock power is thus in the tree that runs at the full rate: the clock pins of
the 2,314 gates alone take 2.71 mW of switching, more than the wire (1.13 mW) and the flops' clock pins
(1.17 mW) on the same nets. Most wire and flop pin capacitance sits behind the gates, where the clock
seldom runs.

Commands
--------

From the repository, with build/ standing for the release run's build folder (/var/cache/rel4/build):

.. code-block:: sh

   S=build/signoff/txbf_1.1
   POWER_LIBS="$(sed -n 's/^set ::so::libs \[list \(.*\)\]$/\1/p' $S/power/power.tcl | tr -d '"')" \
     POWER_ODB=$S/layout/final.odb POWER_SPEF=$S/parasitics/TT.spef CLOCK_LOADS=clock_loads.tsv \
     openroad -no_splash -no_init -threads 4 -exit scripts/clock_loads.tcl
   grep -c '^GROUP clock' $S/power/clocks.log
   python3 scripts/power_kinds.py $S/power/instances.tsv --limits signoff/txbf.limits.toml \
     --activity $S/activity/activity.tcl --report $S/report.json \
     --sram-lib /opt/orfs/flow/platforms/asap7/lib/NLDM/fakeram_256x128.lib \
     --clock-loads clock_loads.tsv

scripts/power_kinds.py printed every table above. The clock load table takes 40 s to write.

Not checked
-----------

The power was not re-timed, and no other corner or mode was looked at. Glitch power is left out, as in
sign-off. The flops' internal power (8.94 mW) was not split into the part of their clock pins and that
of their data, and the other logic was not split by unit. The share of each load in a clock net's
switching power uses the Liberty capacitance of each pin at its rise value, while the timer uses its
own load figure, so the split of that column is close but not exact.
