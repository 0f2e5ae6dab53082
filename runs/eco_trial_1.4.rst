Release 1.4 qualification trial
===============================

Release 1.4 carries spare cell groups and a revision field in tie cells so that the next fix can be
made in metal alone. This trial makes such a fix on a scratch copy of the routed 1.4 database and
signs it off against that database with its base layers frozen. It is not a release. The ECO stage
is flow/eco_metal.tcl, which the next release will use as it stands, and the change list of the
trial is flow/1.4/eco_trial.tsv. ``make eco-trial-1.4`` copies the routed database of 1.4
(build/flow/results/asap7/txbf/release_1.4_eco) into release_1.4_trial, runs the ECO stage and writes
the final views with the flow's own final stage. ``make signoff-eco-trial-1.4`` runs
signoff/txbf_1.4_trial.toml with ``--only frozen,routing,parasitics,corners,slack`` into
build/signoff/txbf_1.4_trial. Both were first made at commit e28058d on the routed database of
run 26, again at 74aee5a on that of run 28 (fdf0c83), and last at 5bda6eb on the routed database of
the release, run 28 with the taps of the channel groups (45a749a), whose DEF has the MD5 sum of the
release run's. The ECO stage gave the same figures to the digit on both databases of run 28, and the
sign-off figures below come from the last run unless a line names another.

The change
----------

The revision goes from 1 to 2 by moving the net of each changed bit from its tie cell to the
partner of the other value placed beside it. A spare AND2 is put in series with the D input of
u_csr.cycles[11], and a spare flop of the same group samples that D net and feeds the AND's other
input. The flop's clock pin moves from its cfg_clk leaf to the core_clk leaf behind the cycle
counter's clock gate, which clocks cycles[11]. Bit 11 of the counter then takes a one only where its
next value was zero one counted cycle earlier, so CYCLES reads wrong. That is expected of a trial,
and the function checks are not run.

============================ ==============================================================
Item                         Value
============================ ==============================================================
revision bit 0 (ID bit 8)    u_csr._0233_ moves from u_csr.u_revision.g_bit[0].g_high.u_tie
                             (TIEHI) to spare_revision_0_lo
revision bit 1 (ID bit 9)    u_csr._0234_ moves from u_csr.u_revision.g_bit[1].g_low.u_tie
                             (TIELO) to spare_revision_1_hi
series gate                  spare_005_AND2x2_0: A on u_csr._0656_, B on
                             eco_cycles_11_previous, Y drives cycles[11]/D on the new net
                             eco_cycles_11_gated
spare flop                   spare_005_DFFHQNx1_0: D on u_csr._0656_, QN on
                             eco_cycles_11_previous, CLK from clknet_leaf_6_cfg_clk to
                             clknet_leaf_1_u_csr__0141_ (core_clk)
ties given up                AND2 inputs A and B (spare_005_tie_0_lo), flop D
                             (spare_005_tie_1_lo)
change list                  18 lines: 2 new nets, 8 pins disconnected, 8 connected
============================ ==============================================================

The gate and flop were chosen by timing. We listed every register of u_csr with the setup and hold
slack at its D pin on the flow's extraction of the routed 1.4 database and the spare group nearest
to it, on the routed database of run 26. u_csr._0656_ had 301.6 ps of setup slack at SS and 44.9 ps
of hold slack at FF there (300.5 and 44.3 ps on that of run 28), drives only
cycles[11], and group 005 stands over it: the driver, the register, the AND2, the flop and the
leaf's buffer all lie within 4.3 um of each other. The plan describes a flop moved from a core_clk
leaf to a cfg_clk leaf, which is the same metal change in the other direction. The cfg_clk registers
of u_csr nearest to a spare flop on a core_clk leaf (arm_toggle and abort_toggle, about 18 um from
group 008) would have needed longer wires, and their leaf also clocks error_seen, which had only
4.9 ps of hold slack, so we took the counter.

Results
-------

================================== ========== ===============================================
Figure                             Value      Source
================================== ========== ===============================================
frozen: base_layers, ports, pins,  pass       build/signoff/txbf_1.4_trial, 0 changes each
pin_order, outline
cells_added / cells_removed        2 / 2      frozen check (see below)
cells_resized / cells_moved        0 / 0      frozen check
nets_rerouted                      9          frozen check
router violations                  0          ECO stage and sign-off's routing check
routing: opens, shorts, rules      0, 0, 0    routing check, 128,818 signal nets
antenna violations                 0          ECO stage (check_antennas), not sign-off
ECO stage                          59 s       ``make eco-trial-1.4``, with the final views
sign-off                           14.0 min   the command of ``make signoff-eco-trial-1.4`` with ``-j 8``
================================== ========== ===============================================

The nine rerouted nets are exactly the nets whose pins changed (both revision nets, u_csr._0656_,
the two new nets, the two tie nets and both clock leaves), so the router moved no neighbour. The
placement listings that the frozen check writes for the start and the final layout are identical.
Its cells_added and cells_removed of 2 match the four revision tie cells: the two partners had no
connection in the start layout and drive a net now, and the two tie cells in use before are left
with none. We read this as the check counting a cell without any connection as absent from the
netlist. No cell was added or removed in the layout.

Slack in ps, func mode, worst over the design. The ECO stage times on its own extraction of each
database, sign-off on its own parasitics of the trial's DEF, over both modes.

======================================== ======== ======== ======== ======== ======== ========
Run                                      SS setup SS hold  TT setup TT hold  FF setup FF hold
======================================== ======== ======== ======== ======== ======== ========
ECO stage, start (routed 1.4)            +3.5     +6.2     +145.1   +6.0     +195.3   +3.1
ECO stage, result                        +3.5     +6.2     +145.1   +6.0     +195.3   +3.1
sign-off, trial                          +14.7    +7.6     +137.6   +5.8     +190.8   +2.3
ECO stage, cycles[11]/D before           +300.5   +95.7    +444.2   +62.7    +522.9   +44.3
ECO stage, cycles[11]/D after            +272.4   +61.6    +424.2   +37.5    +507.5   +24.6
ECO stage, spare_005_DFFHQNx1_0/D after  +315.1   +84.1    +451.8   +56.6    +527.2   +39.9
======================================== ======== ======== ======== ======== ======== ========

The worst paths of the design are outside u_csr and are not changed by the trial. Sign-off's worst
hold, +2.3 ps at FF, is on u_stack.g_bank[7].addr_q[7] into the bank's address pin. At cycles[11]/D
the hold slack falls to +24.6 ps at FF, because the shortest path now runs from the spare flop
through the AND2. In the whole-design report of the ECO stage only the cfg_clk hold changed: its
worst fell from +5.0 to +3.9 ps at FF and from +18.9 to +17.5 ps at SS, on the read paths of the ID
register (below).

A revision change is not free of timing either. The value of each tie decides which arcs of its
read-mux gate are live, so the paths into the two changed ID bits change with it. On the database of
run 26, with the start and the trial database read in turn on the same extraction, the FF hold slack
into u_csr.csr_rdata[8] went from +11.2 to +9.8 ps and into csr_rdata[9] from +7.5 to +8.0 ps, and
their setup slack at SS stayed at +199.7 and +174.9 ps. On that of run 28 the worst cfg_clk hold at FF
after the change, +3.9 ps in the ECO stage (+8.1 ps in sign-off), is the path into
csr_rdata[8]. A later ECO that sets another revision should read these endpoints.

Report lines
------------

From the ECO stage (build/flow/logs/asap7/txbf/release_1.4_trial/6_0_eco_metal.log)::

  eco_metal: u_csr._0233_: driver {spare_revision_0_lo/L}, 2 loads
  eco_metal: clknet_leaf_1_u_csr__0141_: driver {clkbuf_leaf_1_u_csr__0141_/Y}, 17 loads
  [INFO DRT-0199]   Number of violations = 0.
  eco_metal: 18 changes, 9 nets routed again, 0 router violations

From sign-off::

  PASS  frozen       5 of 5 items passed, 193 s
  PASS  parasitics   3 of 3 items passed, 357 s
  PASS  slack        36 of 36 items passed, 360 s
  PASS  corners      11 of 11 items passed, 360 s
  PASS  routing      6 of 6 items passed, 837 s
  figures: wire_length_um=1.248e+06 period_ns=0.833 setup_slack_ns=0.014746 hold_slack_ns=0.002252
  SIGNOFF PARTIAL txbf_1.4_trial (not signed off): 5 passed; not run: lock, design, bench, ...

A bad change list stops the stage. With the pin B of the spare AND2 written as C in a copy of the
list, ``make eco-trial-1.4 TRIAL_CHANGES=...`` ended with exit code 2 before any change or routing,
and the trial folder held only the copied start database::

  Error: eco_metal.tcl, 114 eco_metal: .../eco_trial_bad.tsv:15: spare_005_AND2x2_0
  (AND2x2_ASAP7_75t_L) has no pin C

Note that make reruns the trial only when the list is newer than the trial's database, so another
list named on the command line must be touched first. ``make eco-trial-1.4`` with the committed list
then wrote a DEF identical to the one that sign-off had judged (the same SHA-256).

Conclusion
----------

The base serves a metal-only change: the revision field was set, a spare gate and a spare flop were
wired into u_csr, and the flop's clock was moved between the two trees, with every cell and the fill
of the routed 1.4 database in place and setup and hold met at SS, TT and FF.

What was not checked
--------------------

Sign-off ran five checks only. The function checks (design, bench, coverage, mutants, gatesim, equiv,
rtl) were not run, because the ID register now reads revision 2 and CYCLES counts differently, so
they would fail on purpose. Structure and crossings were not run either; the two revision ties left
open are like every unused spare. Electrical, clocks, antenna, drc, lvs, power, ir and the project's
own checks were not run on the trial. The spare check would fail on it by design, since four spare cells
(the AND2, the flop and two revision partners) are now in use. The spare flop used here is not on a scan chain, so
its faults are untested, as the plan states for any spare flop that a fix uses.
