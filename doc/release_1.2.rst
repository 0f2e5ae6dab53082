Release 1.2 plan
================

Release 1.2 is a drop-in replacement for release 1.1. It has the same function, ports, outline, pins and
pin order, and it takes back power and area that the layout of 1.1 spends without need. Inside the outline
the block is laid out again from the start, with its own settings (flow/1.2/config.mk) and its own build
folder, so that 1.0.1 and 1.1 still build from main unchanged. The analysis of 1.1 behind this plan is in
runs/ (power, hold buffers, overflow and timing correlation of release 1.1).

Causes and fixes
----------------

Each row is a cost of 1.1 that the analysis traced to one cause, the fix that 1.2 makes, and the figure
that the fix should move.

.. list-table::
   :header-rows: 1
   :widths: 24 30 30 16

   * - Cost in 1.1
     - Cause
     - Fix in 1.2
     - Expected
   * - 22.9 of 79.6 mW in the banks' Liberty power
     - The bank model spends 1.345 pJ on every clock edge, with or without an access, and the banks are
       accessed in 1% of the cycles of the workload.
     - Each bank is clocked through its own clock gate, enabled by the registered access enable ce_q
       (RTL patch eco/txbf_1.2_rtl.patch).
     - about 57 mW, under the 76.0 mW goal
   * - 10,475 hold buffers on scan hops
     - Every repaired hop joins flops on different clock leaves. The chains were stitched by place before
       the tree existed.
     - After the tree, each chain is ordered again within its fixed ends and lockup latch: nearest flop
       first, with a hop into a later-clocked flop priced at 4 um of wire a picosecond
       (flow/1.2/scan_reorder.tcl, scripts/scan_order.py).
     - under 1,500
   * - Padding at ends that meet the hold margin, 10 ps margin
     - The layout tool's hold repair also pads ends that already meet the margin, and the margin of 10 ps
       stands against a measured offset of at most 1.8 ps between the flow's hold and sign-off's.
     - Hold repair mends only the ends that miss (tools/repair_1.2.tcl and tools/eco_repair_1.2.tcl), with
       margins of 4 ps on placement estimates and 3 ps on extraction in the routed ECO.
     - fewer hold buffers in every class
   * - 1,237 hold buffers at bank inputs
     - The bank model asks for 50 ps of hold on every input.
     - Each bank's clock gate is moved up the tree until the bank's clock pin leads the mean register by
       40 ps at the slow corner (flow/1.2/bank_clocks.tcl).
     - near 0
   * - Setup margin of 5 ps in the routed ECO
     - The flow's extraction reads setup about 10 ps worse than sign-off at the worst endpoints.
     - ECO setup margin 0 ps.
     - fewer repair cells
   * - 85 tracks of global-route overflow
     - 78 of them lie in the triangular array, where its slice sites pack bits 0 to 17 of every word into
       the lowest bands.
     - See Overflow below.
     - 0

Hold buffers should fall from 13,748 to under 3,400 and cell area by about 800 um2 (the 1.1 hold buffers
average 0.077 um2), which brings 20,455 um2 under the 19,700 um2 goal.

Bank clock gating
-----------------

In the stack, each bank now takes its clock from a txbf_clock_gate whose enable is ce_q and whose test
enable is scan_en. ce_q is set for exactly the cycles in which the bank is accessed, so every access sees
the same edge as before. Between accesses the bank gets no edge. The bank model drives its read data to x
on an edge without ce_in, and now holds them instead. The read data are used only in the cycle after a
read, through select_data, so no register sees a different value. In shift mode the gate is open and
the bank sees ce_in low, as in 1.1.

The path from ce_q to the gate's enable is a plain register-to-gate path of core_clk, timed at every
corner by the flow and by sign-off. Moving the gate up the tree costs the bank inputs the same 40 ps of setup that it
gives their hold, and gives it to the read path, whose slack at SS in 1.1 is 193.5 ps.

Scan order
----------

Chain membership, the scan ports, the first and last flop of each chain and the lockup latch of chain 0
stay as in 1.1, so the chains stay balanced and the latch still sits where the chain passes from cfg_clk
to core_clk. The order is made before the repair after the tree, so the repair sees every new hop at SS,
TT and FF. A hop between two flops of one clock leaf has almost no skew, and the walk enters a flop that
is clocked later than the one before it only where no near flop is clocked earlier. Polarity may change
at a hop where a repair inverter was skipped; the shift simulation traces each chain as it is.

Overflow
--------

The overflow of 1.1 is one track at each of 85 gcell edges, 78 of them in the triangular array and 73 in
its slice rows. The slice sites of the array put bits 0 to 17 of every word in its lowest bands, where
the flops and their logic stand closest. The fix is worked out at global route, where each attempt is
judged, and recorded in the runs table with its cause and figure.

Checks of 1.2
-------------

Sign-off runs signoff/txbf_1.2.toml on the patched copy (the two patches of 1.1 and that of 1.2): lock,
bench, gate-level runs, coverage, mutants, equivalence with a synthesis of the copy, and every layout
check. Its [frozen] table holds ports, pins, pin order and outline to the routed database of 1.1, and its
goals bound power and cell area. The project's own checks run on the 1.2 database as on those of 1.0.1
and 1.1: floorplan and scan targets with slice sites and port cells at pins, the shift simulation through
all eight chains, the four-state reset simulation on the patched RTL and its synthesis, the clock report
and the port report. Two more are new. make abstract-check compares the LEF abstract of 1.2 with that of
1.1 (outline, every pin's layer and shapes, the supply straps on M9). scripts/release_figures.py reads
the hold buffers in the routed DEF, the overflow of the last global route and the clock report against
the targets of 1.2 (3,400 hold buffers, 0 tracks, 46.1 ps of core_clk skew, 60 ps of clock-pin slew).

Outcome
-------

The layout runs are recorded in runs/ (*Release 1.2 layout runs*, runs 17 to 22), and the release run in
runs/ (*Release sign-off runs*). Every fix moved its figure as planned but the overflow. The padding of
the nine-pin muxes was added on the way, and two more attempts on overflow were not kept: routing every
net again after the repairs on the global route, and the triangular array in 18 bands over all slice
rows.

==================================== ============= ============== ===============
Figure                               1.1           Planned        1.2
==================================== ============= ============== ===============
power at TT on the workload          79.6 mW       about 57 mW    56.3 mW
cell area                            20,455 um2    under 19,700   19,455 um2
hold buffers in the routed database  13,748        under 3,400    2,005
of them on scan hops                 10,475        under 1,500    570
of them at bank inputs               1,237         near 0         24
global-route overflow                85 tracks     0              104 tracks
core_clk skew at TT                  46.1 ps       at most 46.1   34.5 ps
==================================== ============= ============== ===============
