Release 1.3 plan
================

Release 1.3 is the 1.2 GHz speed grade of txbf. It has the function, ports, outline, pins and pin order
of release 1.2, and closes with core_clk at 833 ps and cfg_clk at 1,666 ps, still synchronous 2:1 from
one source. Scan shift stays at 100 MHz, and every other clock, corner, budget and target of the
specification stands. The block is synthesized again at the faster clock and laid out again inside the
outline of 1.2, with its own settings (flow/1.3/config.mk), its own SDC (constraints/txbf_func_1.3.sdc)
and its own build folder, so that 1.0.1, 1.1 and 1.2 still build from main as released.

What limits 1.2 at 833 ps
-------------------------

The routed database of 1.2, timed at 833/1,666 ps on the parasitics of its sign-off run (runs/, *Release
1.2 at the 1.2 GHz grade*), misses setup at SS in the functional mode by up to 86.7 ps at 1,509
endpoints. Hold, the shift mode and the TT and FF corners have no failing endpoint. The failing paths
are deep logic, not wire: 20 to 25 levels, about 800 ps of cell delay and under 10 ps of net delay in
the multipliers of the lanes, the reconstructor and the coefficient unit. A swap to SLVT of every cell
on those paths would take the SLVT share only from 13.9% to about 16.7%, yet it closes none of the
classes but the one stack read path, because the cells already run at LVT or SLVT. Only three classes
have distance in them: the triangular array's exponent paths (143 um), the precoder stream's pc_tuser
and pc_tready paths (about 300 um) and one stack read (286 um).

The logic of 1.2 was mapped for 941 ps. Synthesis builds each multiplier and adder for the clock that it
is given, and at 941 ps it estimated 27 ps to spare. The first step of 1.3 is therefore to synthesize
the same RTL at 833 ps. That synthesis (make synth-1.3) builds the products as radix-4 sums of products
for speed, estimates 13 ps to spare at 833 ps, and needs 103,761 cells against 102,362 at 941 ps
(1.4% more). Its worst estimated path is a lane multiplier stage. A trial layout of that netlist with
the settings of 1.2 unchanged (run 23) met setup and hold at SS, TT and FF in sign-off's timing
(``signoff run signoff/txbf_1.3.toml --only slack,electrical,power,placement,routing``): setup +12.8 ps
at SS and hold +2.0 ps at FF in the functional mode, and every slew, capacitance and fanout limit.
It missed three of the project's own targets: 52.3 ps of core_clk skew at TT, 75.5 ps of clock-pin
slew at a clock gate of u_recon, and 89 tracks of global-route overflow against 1.2's 104, which is
within the limit of 1.3.

RTL stages are therefore not part of the plan. They stay in reserve, class by class, for a class that
sign-off finds failing after the layout fixes below: a third stage in the lane multipliers (the
specification allows three), a stage in cycles 10 and 11 of the coefficient unit (the recursion has two
spare cycles of its sixteen), a stage in the output scaling of u_out (output latency only), and the
sum of the stream counts registered in the cfg_clk domain before it crosses. Any such stage would be a
patch eco/txbf_1.3_rtl.patch, reviewed before layout, with its latencies stated in the specification.

Causes and fixes
----------------

Each row is a class or figure that the analysis or the trial found at risk, its cause, the fix of 1.3
and the figure that the fix should move.

.. list-table::
   :header-rows: 1
   :widths: 20 30 32 18

   * - Class or figure
     - Cause
     - Fix in 1.3
     - Expected
   * - Multipliers of the lanes, reconstructor and coefficient unit, inverse square root (-78.8 ps at
       833 ps on the 1.2 layout)
     - Logic mapped for 941 ps.
     - Synthesis at 833 ps (make synth-1.3), then the repair of 1.2 with SLVT where it pays.
     - met at SS with the SLVT share under 28% (run 23: 20.4%)
   * - Triangular array exponent paths (-62.5 ps, 143 um)
     - Distance across the array, and the same mapping.
     - As above. The slice order and sites stay as in 1.2.
     - met
   * - CSR stream sum from cfg_clk to core_clk (-86.7 ps, 62 ps of skew against it)
     - The cfg_clk registers are clocked later than the capturing core_clk registers by the root
       buffers that align the mean of the two trees.
     - Synthesis at 833 ps. The root buffers of the cfg_clk tree stay (they keep the crossings' hold),
       so the skew is read on each run.
     - met
   * - Precoder stream pc_tuser and pc_tready (-49.5 ps, 300 um)
     - 376 ps of the 833 ps are the partner's, and the flops that drive pc_tuser sit up to 400 um of
       wire from their pins.
     - The port buffers and the repair of 1.2 at the shorter period.
     - met
   * - core_clk skew at TT, at most 40 ps (run 23: 52.3 ps)
     - The tree builder spends skew on timing when nothing bounds it, and at 833 ps it spends more.
     - A bound on the tree's skew (clock_tree_synthesis -max_skew) in flow/1.3.
     - at most 40 ps at TT
   * - Clock-pin slew, at most 60 ps (run 23: 75.5 ps at a clock gate of u_recon)
     - One leaf buffer of the tree drives three of the RTL's clock gates up to 133 um apart.
     - A bound on the span of a cluster of sinks under one leaf (-sink_clustering_max_diameter).
     - at most 60 ps
   * - Static drop on VDD (1.2: 1.83%, at 13% more power in 1.3)
     - The VDD rail of the first row above the banks has no via up to M5 for up to 43.2 um, because the
       core's M5 straps start above it (runs/, *Static drop of release 1.2*).
     - The bank grid's top halo is 0.9 um instead of 1.0 um (flow/1.3/pdn.tcl), so that those straps
       reach the rail. The M8 and M9 straps are unchanged.
     - under 1.5%
   * - Power at TT on the workload, at most 68.0 mW
     - 24.0 mW of the 56.3 mW of 1.2 is the 3.0 mW per bank that the limits add, and does not scale with
       the clock. The rest scales by 1.129.
     - No change beyond the bank clock gates of 1.2.
     - about 61 mW
   * - Cell area, at most 21,000 um2 (1.2: 19,455)
     - 1.4% more cells from synthesis, and more repair at the shorter period.
     - Hold repair of missed ends only, as in 1.2.
     - under 20,500 um2
   * - Hold buffers, at most 3,000 (1.2: 2,005)
     - Hold does not depend on the period, but a faster tree and more SLVT cells shorten the early paths.
     - The scan order and hold margins of 1.2.
     - under 2,500
   * - Global-route overflow, at most 104 tracks
     - The slice order and register places of 1.2 are kept, so the limit is that of 1.2.
     - No change.
     - at most 104

Port budgets
------------

The budgets of the two abutments (376 ps) and of AXI4-Lite (1,035 ps) are the partners' delays and
stay as they are, so they take 45% of the faster core period where they took 40%. The budget of
core_rst_n, scan_en, scan_in and scan_out follows the specification's rule of 40% of the core period and
becomes 333.2 ps, against 376.4 ps in 1.2. The integration notes state it for each release.

Latency and function
--------------------

With no RTL change, every latency in cycles is that of 1.2, so the locked bench, whose throughput
figures count cycles, holds for 1.3 as it is. The patched copy of 1.3 states the grade's periods in its
design description, so that sign-off runs its bench and the power workload at 833 ps; the bench takes
the period as a plusarg. At 1.2 GHz a 128-group sounding at three lanes takes
110,596 cycles, or 92.2 us, and the end-to-end workload of the bench 126,520 cycles, both within the
locked cycle goals. The two clocks keep their 2:1 ratio and phase, so every crossing between them is
timed over one core_clk period (833 ps) as before, and the lockup latch of chain 0 still holds its data
for half a cycle of the launching clock, which in shift mode is 5,000 ps.

Clock tree
----------

The tree of 1.2 has its skew unbounded and its clusters of sinks sized by the tool. At 833 ps the tool
placed more skew on purpose into the tree (75.8 ps at CTS on the slow corner in 1.2, 94.9 ps in run
23). 1.3 bounds the skew at CTS, and reads the result at TT with make clock-report. The bank clock
gates still lead the registers by 40 ps at SS (flow/1.2/bank_clocks.tcl), and the cfg_clk root buffers
still bring that tree's mean to within 15 ps of core_clk's.

Checks of 1.3
-------------

Sign-off runs signoff/txbf_1.3.toml on the patched copy of 1.3 (today the patches of 1.1 and 1.2): lock,
bench, gate-level runs, coverage, mutants, equivalence with the synthesis at 833 ps, and every layout
check, with the SDC at 833/1,666 ps. Its [frozen] table holds ports, pins, pin order and outline to the
routed database of 1.2, and its goals bound both periods, power and cell area. The project's own checks
run on the 1.3 database as on that of 1.2: floorplan and scan targets, slice sites and port cells at
pins, the shift simulation through all eight chains, the four-state reset simulation, the clock report,
the port report, scripts/release_figures.py against the targets of 1.3 (3,000 hold buffers, 104
tracks, 40 ps of skew, 60 ps of slew), and make abstract-check against the abstract of 1.2. The rule
check covers every window of the routed layouts of 1.2 and 1.3 (make drc-cover-1.2 and drc-cover-1.3).

Outcome
-------

The layout runs are recorded in runs/ (*Release 1.3 layout runs*, runs 23 to 25). The synthesis at
833 ps closed setup without an RTL stage, so none of the reserve stages was needed. Two fixes were
added on the way. The skew bound balanced the tree so well that the bank clock gates found no tree
buffer within 30 um to climb to, which cost about 2,000 hold buffers at the bank inputs in run 24, so
flow/1.3 lets them reach 60 um. A leaf that drove 28 of the RTL's clock gates broke the slew limit in
run 24, so no leaf now drives more than 16 sinks. The review of the plan (DR-41 to DR-45) found that the
copy of 1.3 still ran its bench and power workload at 941 ps, which is fixed in make copy-1.3.

==================================== ============= ============== ===============
Figure                               1.2           Planned        1.3 (run 25)
==================================== ============= ============== ===============
setup at SS (sign-off)               +21.9 ps      met at 833 ps  +10.9 ps
hold at FF (sign-off)                +1.9 ps       met            +2.6 ps
SLVT share                           13.9%         under 28%      18.1%
power at TT on the workload          56.3 mW       about 61 mW    60.3 mW
cell area                            19,455 um2    under 20,500   19,608 um2
hold buffers in the routed database  2,005         under 2,500    1,569
core_clk skew at TT                  34.5 ps       at most 40 ps  33.9 ps
clock-pin slew at TT                 43.3 ps       at most 60 ps  50.6 ps
static drop, VDD and VSS             1.83%, 1.15%  under 1.5%     1.27%, 1.26%
global-route overflow                104 tracks    at most 104    103 tracks
==================================== ============= ============== ===============
