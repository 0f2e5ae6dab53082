txbf integration notes
======================

txbf is one flat ASAP7 macro of 470.178 x 120.960 um, a strip between the MAC on its north edge and the
TX baseband on its south edge. It has two synchronous clocks, core_clk at 1.0625 GHz (1.2 GHz in releases
1.3 and 1.4) and cfg_clk at half that rate, one supply pair on M9, and full scan in eight chains. These notes
give what the SoC must provide at the boundary, what the hand-off views contain and assume, and how to
rebuild them. The ports and their protocols are given in the txbf interface document, and the layout in
the txbf specification (Floorplan, Power grid).

Release 1.4.1
-------------

Release 1.4.1 takes the place of 1.4 without change at the boundary. It is release 1.4 with the
ingest's handling of report boundaries repaired and scan_en timed in the shift mode, laid out again in
the same footprint by the same flow. The outline, the pins with their layers, shapes and order, and the
M9 supply straps are those of 1.4 (``make abstract-check`` compares the two abstracts), and the clocks,
port budgets and every latency in cycles are unchanged. The ID register still reads version 1, so
software cannot tell 1.4.1 from 1.4 by it. For the SoC four things change.

After a sounding stops on an abort or an error, the MAC may still be inside a report when software arms
the next sounding. The rest of that report is now discarded up to its fb_tlast (txbf interface, Report
checks), where 1.4 could take one of its body beats as a header. Software needs no change, and it must
still change the sounding number at each arm.

scan_en is timed in the shift mode at 10 ns, setup and hold at SS and FF, from its tester budget of
3,000 ps (minimum 0) to every scan flop's SE pin, every clock gate's test pin and the banks' ce and we
gates. It must stay low during functional operation, where the func SDC holds it at 0, so its func
budget in the table of Port timing reaches no path.

The timing models, the SPEF, the netlist and the spare map are new, because the block was laid out
again. The spare groups (129 in 1.4.1) were placed again by the queries of 1.4, so a metal-only change
is written against the spare map of 1.4.1. The precoder's control outputs keep these slacks against
the 376 ps output budget at 833 ps, on sign-off's parasitics (``make port-report`` with the variables
of 1.4.1):

=================== ======= ============= ============= =============
Ports               Release SS setup/hold TT setup/hold FF setup/hold
=================== ======= ============= ============= =============
pc_tlast, pc_tuser  1.4.1   57.1/141.9    159.6/86.7    208.6/64.1
pc_tvalid           1.4.1   87.4/193.1    192.2/121.5   243.9/87.9
pc_tlast, pc_tuser  1.4     108.4/98.8    153.9/92.3    204.1/67.3
=================== ======= ============= ============= =============

The scan chains keep their ports, their eight lengths and the lockup latch of chain 0, but the order
within each chain is new, so test patterns must be generated again from the netlist of 1.4.1.

``make signoff`` lays out 1.4 and 1.4.1, runs the project's checks and the sign-off command on 1.4.1
and compares its abstract with that of 1.4; ``make signoff-1.4`` signs off 1.4 and 1.3 as released.
``make views`` writes the views of 1.4.1 and its spare map into build/views/, and ``make views-1.4``
those of 1.4 into build/views_1.4/.

Release 1.4
-----------

Release 1.4 takes the place of 1.3 without change at the boundary. It is the 1.2 GHz grade laid out
again with spare cells and a revision field that a metal-only change can set, so that the next fix of
the block can keep the base masks. The outline, the pins with their layers, shapes and order, and the
M9 supply straps are those of 1.3 (``make abstract-check`` compares the two abstracts), and the clocks,
port budgets, function and every latency in cycles are unchanged. The ID register still reads version
1. For the SoC four things change.

The version field of the ID register, bits 15:8, now comes from eight tie cells (u_csr.u_revision)
instead of a constant in the read logic. It reads 8'h01 in 1.4 and will read the metal revision of a
later release, so software that must tell metal revisions apart reads it.

The timing models, the SPEF and the netlist are new, because the block was laid out again. The
precoder's control outputs keep these slacks against the 376 ps output budget at 833 ps, on sign-off's
parasitics of the layout (``make port-report`` with the variables of 1.4):

=================== ======= ============= ============= =============
Ports               Release SS setup/hold TT setup/hold FF setup/hold
=================== ======= ============= ============= =============
pc_tlast, pc_tuser  1.4     108.4/98.8    153.9/92.3    204.1/67.3
pc_tvalid           1.4     151.8/144.9   196.0/129.2   243.7/98.6
pc_tlast, pc_tuser  1.3     47.9/160.2    168.6/135.3   216.3/103.2
=================== ======= ============= ============= =============

The scan chains keep their ports, their eight lengths of 3,082 flops and the lockup latch of chain 0,
but the order within each chain is new, so test patterns must be generated again from the netlist of
1.4. The 244 spare flops are on no chain.

The block draws about 61 mW at TT on the sustained workload at 1.2 GHz (60.8 mW in sign-off, 60.3 mW
for 1.3), of which 25.3 mW is in the banks; the plan estimates about 0.25 mW for the clock pins of
the spare flops.

Metal-only changes on 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~

The routed database of 1.4 holds 122 spare groups. Each has two INVx2, two NAND2x1, two NOR2x1, one
AND2x2, one OR2x2, two AO22x1, one AO21x1, one OAI21x1, one XOR2x2, one BUFx4 and two DFFHQNx1 (LVT),
with every input on one of the group's two TIELOx1 cells and every output open. Every logic cell of
the core has a whole group within 30 um, and every cell of the control units (u_csr, u_seq, u_ingest,
u_out) the centre of one within 15 um. The spare flops' clock pins are on leaves of the core_clk or cfg_clk tree, and a
spare flop that a fix uses is not scanned.

``make views`` writes the spare map, build/views/txbf_spares.tsv, from the routed DEF. It lists every
spare with its master, group, centre and orientation, and for a flop the clock net it is on. A second
table gives each revision bit: the tie cell that drives it, its net, and the cell of the other value
placed beside it (spare_revision_B_lo or spare_revision_B_hi, open). To set a revision, the net of
each bit that changes moves from its tie cell to the partner.

A change is written as a list of create_net, disconnect and connect lines (pin and net) and made by
the ECO stage, flow/eco_metal.tcl, on a copy of the routed database. The stage checks every name
before it changes anything, routes only the nets whose pins changed, stops on any router violation,
and reports setup and hold at SS, TT and FF before and after. The flow's final stage then writes the
database, DEF, netlist and GDS. Sign-off of such a change uses a [frozen] table on the routed DEF of
1.4 with base_layers, ports, pins, pin order and outline kept. ``make eco-trial-1.4`` and ``make
signoff-eco-trial-1.4`` do all this for the qualification trial (flow/1.4/eco_trial.tsv), which set
revision 2 and wired a spare AND2 and a spare flop into u_csr (runs/eco_trial_1.4.rst). Note that a
revision change also changes which arcs of the read logic are live, so the hold slack into
csr_rdata[15:8] at FF must be read again after it (a few ps in the trial).

``make signoff-1.4`` lays out 1.4 from the synthesis of its patched copy (build/eco/1.4, with the
patches of 1.1, 1.2 and 1.4) and 1.3 from that of its own, and runs the project's checks and the
sign-off command on both; ``make signoff-older`` does the same for 1.2, 1.1 and 1.0.1. ``make
views-1.4`` writes the views of 1.4 and its spare map into build/views_1.4/, and ``make views-1.3``
those of 1.3 into build/views_1.3/.

Release 1.3
-----------

Release 1.3 is the 1.2 GHz grade of 1.2. It takes the place of 1.2 in an SoC whose bin runs core_clk
at 1.2 GHz (833 ps) and cfg_clk at 600 MHz (1,666 ps), still synchronous 2:1 from one source with the
same 20 ps of port skew between them. Scan shift stays at 100 MHz. Its LEF abstract has the outline, the
pins with their layers and shapes, and the M9 supply straps of 1.2 (``make abstract-check``), and its
ports behave exactly as in 1.2: the RTL is that of 1.2, and every latency in cycles is unchanged. The
block was synthesized again at 833 ps and laid out again in the same outline (doc/release_1.3.rst).
Four things change for the SoC.

The clocks are faster, and the budgets of the abutments and of AXI4-Lite stand as they were, since they
are the partners' delays. The budget of core_rst_n, scan_en, scan_in and scan_out is 40% of the core
period, which is 333.2 ps in 1.3 against 376.4 ps in 1.2. A sounding of 128 groups at three lanes takes
110,596 cycles in either grade, which is 92.2 us at 1.2 GHz.

The block draws about 60 mW at TT on the sustained workload at 1.2 GHz (56.3 mW for 1.2 at 1.0625 GHz),
of which 24.0 mW is the allowance of 3.0 mW per bank.

The timing models are new, because the netlist and every path inside the block were built again. The
precoder's control outputs keep these slacks against the 376 ps output budget at 833 ps, on sign-off's
parasitics of the layout (``make port-report`` with the variables of 1.3):

=================== ======= ============= ============= =============
Ports               Release SS setup/hold TT setup/hold FF setup/hold
=================== ======= ============= ============= =============
pc_tlast, pc_tuser  1.3     47.9/160.2    168.6/135.3   216.3/103.2
pc_tvalid           1.3     57.2/233.4    174.4/180.9   224.0/135.6
pc_tlast, pc_tuser  1.2     54.7/190.1    188.5/147.7   263.1/108.5
=================== ======= ============= ============= =============

The scan chains keep their ports, their eight lengths of 3,082 flops and the lockup latch of chain 0,
but the order of the flops within each chain is new, so test patterns must be generated again from the
netlist of 1.3.

Every release is rebuilt from one checkout. In release 1.3, ``make signoff`` laid out 1.3 from the
synthesis of its patched copy at 833 ps (build/eco/1.3, with the patches of 1.1 and 1.2) and 1.2 from
that of its own, ran the project's checks and the sign-off command on both, then did the same for
1.0.1 and the ECO of 1.1, and ``make views`` wrote the views of 1.3. Since 1.4 these targets are those
of its section, and ``make views-1.3`` writes the views of 1.3 into build/views_1.3/.

Release 1.2
-----------

Release 1.2 takes the place of 1.1 in the SoC without change to the footprint. Its LEF abstract has the
outline, the pins with their layers and shapes, and the M9 supply straps of 1.1 (``make abstract-check``
passed in the release run of 761a4a5), and its ports behave exactly as in 1.1. Inside the outline the block is laid out again
(doc/release_1.2.rst): each bank is clocked through its own clock gate only in cycles with an access,
the scan chains are ordered again once the clock tree is built, and hold repair mends only the ends that
miss. Three things change for the SoC.

The block draws 56.3 mW at TT on the sustained workload, against 79.6 mW for 1.1, and its worst
static drop is VDD 1.83% and VSS 1.15% (1.1: 1.51% and 1.28%). The feed points of Supplies and keep-outs are unchanged.

The timing models are new, because the clock trees and every path inside the block were built again.
The mean clock arrival at the registers is 344.6 ps on core_clk and 354.0 ps on cfg_clk at SS (1.1: 349.2 and 351.6 ps). The precoder's control outputs keep these slacks
against the 376 ps output budget on sign-off's parasitics (``make port-report``):

=================== ======= ============= ============= =============
Ports               Release SS setup/hold TT setup/hold FF setup/hold
=================== ======= ============= ============= =============
pc_tlast, pc_tuser  1.2     54.7/190.1    188.5/147.7   263.1/108.5
pc_tlast, pc_tuser  1.1     129.5/124.5   260.3/89.8    320.5/73.6
=================== ======= ============= ============= =============

Each figure is the worst over the ports of its row, in ps. A top that was timed with the views of 1.1
must be timed again with those of 1.2.

The scan chains keep their ports, their eight lengths of 3,082 flops and the lockup latch of chain 0,
but the order of the flops within each chain is new, and a chain may change polarity at a hop where 1.1
had an inverter pair. Test patterns made for 1.1 do not apply; they must be generated again from the
netlist of 1.2.

All three releases are rebuilt from one checkout. ``make signoff`` rebuilds 1.0.1 and the ECO of 1.1 as
before, then lays out 1.2 from the synthesis of its patched copy (build/eco/1.2, with the patches of 1.1
and eco/txbf_1.2_rtl.patch), and runs the project's checks and the sign-off command on the three
configurations. The views of 1.2 are now written by ``make views-1.2`` into build/views_1.2/.

Release 1.1
-----------

Release 1.1 differs from 1.0.1 at two ports only. pc_tlast and pc_tuser are now low in every cycle in
which pc_tvalid is low (the txbf interface document, Precoder stream), so a receiver that samples them
without pc_tvalid sees zeros. Eleven AND gates stand between the output registers and the port buffers of
these ports, and nothing else in the layout has moved: the pins, their order and shapes, the outline, the
power grid, the clock trees and every other cell are those of 1.0.1 (doc/eco_1.1.rst). The SoC needs no
change for 1.1 beyond taking its new views.

The gates make pc_tlast and pc_tuser later, because each now waits for pc_tvalid as well as its own
register. On sign-off's parasitics, against the 376 ps output budget of the func SDC, they keep these
slacks (runs/eco_1.1.rst, ``make port-report``):

=================== ======= ============= ============= =============
Ports               Release SS setup/hold TT setup/hold FF setup/hold
=================== ======= ============= ============= =============
pc_tlast, pc_tuser  1.1     129.5/124.5   260.3/89.8    320.5/73.6
pc_tlast, pc_tuser  1.0.1   198.1/114.1   314.4/84.0    365.7/69.3
pc_tvalid           1.1     158.8/138.7   280.8/101.7   335.8/84.5
pc_tvalid           1.0.1   173.0/130.9   292.2/96.2    346.5/79.9
=================== ======= ============= ============= =============

Each figure is the worst over the ports of its row, in ps. The outputs arrive up to 178 ps later at SS
than in 1.0.1 (pc_tuser[0]), still well inside the budget, and hold at the ports is no worse. The models
of 1.1 carry the new arcs, so a top that was timed with the views of 1.0.1 must be timed again with
those of 1.1. The clock arrivals, input arcs and every other output arc are unchanged.

Either release is rebuilt from one checkout. ``make signoff`` rebuilds 1.0.1 to GDS (make eco), then the
ECO of 1.1 on its routed database (make eco-idle), and runs the sign-off command on both configurations,
signoff/txbf.toml and signoff/txbf_1.1.toml. ``make views-1.1`` then writes the views of 1.1 into
build/views_1.1/ and ``make views-1.0.1`` those of 1.0.1 into build/views_1.0.1/. The RTL, bench and layout
scripts of 1.0.1 are unchanged in the repository; the RTL and bench of 1.1 are the patches in eco/,
which make applies to a copy in build/eco/1.1.

Hand-off views
--------------

``make views`` writes the views of the routed block into build/views/:

==================== ==================================================================================
File                 Contents
==================== ==================================================================================
txbf.gds             layout with filler and decap cells in the free sites
txbf.lef             abstract: pins, supply straps, and every layer from M1 to M9 blocked over the die
txbf.v               netlist, without taps, filler and decap cells
txbf_func.sdc        functional mode constraints, every value written out
txbf_shift.sdc       scan shift constraints, every value written out
txbf_ss.lib          timing model at SS (0.63 V, 100 C)
txbf_tt.lib          timing model at TT
txbf_ff.lib          timing model at FF
txbf_{ss,tt,ff}.spef extracted parasitics, one file per corner
==================== ==================================================================================

The two SDCs are generated by scripts/gen_view_sdc.tcl from constraints/txbf_func.sdc and
constraints/txbf_shift.sdc. They source nothing and read no environment variable or path of the build
machine. The block's own constraints count the port budgets from the mean clock arrival at each clock's
registers, so the generated files name the register nearest that mean as ``-reference_pin``. Each file
says in its header which registers these are and from which commit it was made. On the current layout
the two registers lie within 1.4 ps of the mean at every corner.

Each timing model is written in a session of its own, with that corner's cell libraries alone, because
a session with several corners loaded gives the fast model the slow clock-to-output. The models leave
out the SDC's port driver (BUFx2_ASAP7_75t_R), which the SoC's own timing replaces with the real one,
and they carry no OCV derate, so the SoC's derates apply once. The run record of the hand-off views gives
the check of the models against sign-off's timing. The GDS has no metal density fill, because the
flow's ASAP7 platform provides no fill rules.

Rebuilding the views
~~~~~~~~~~~~~~~~~~~~

The views of 1.2 are rebuilt from its routed database with::

    make layout-1.2 copy-1.2 synth-1.2
    signoff run signoff/txbf_1.2.toml --only slack --out build/signoff/txbf_1.2
    make views

The check at the end of ``make views`` (scripts/check_views.py) compares every model with sign-off's
timing of the same routed DEF, found in build/signoff/txbf_1.2, and fails when sign-off timed another
layout or has not run. The timed layout is the one that the sign-off configuration names under [files],
not the start layout of its [frozen] table. For 1.1 the same steps are ``make eco-idle eco-copy
eco-synth``, the slack check of signoff/txbf_1.1.toml with ``--out build/signoff/txbf_1.1``, and ``make
views-1.1``; for 1.0.1 they are ``make eco``, that of signoff/txbf.toml with ``--out
build/signoff/txbf``, and ``make views-1.0.1``. Sign-off's slack check is enough for it (about 16 minutes with ``-j 2``), and a whole
sign-off run serves as well. Other databases are named with make variables, for example::

    make views VIEWS_ODB=/path/to/6_final.odb VIEWS_SIGNOFF=/path/to/signoff/txbf

``VIEWS_GDS`` and ``VIEWS_DEF`` default to the .gds and .def beside ``VIEWS_ODB``. With the default
``VIEWS_ODB``, make first brings the layout up to date with the flow scripts. A run takes about a minute
with ``THREADS=4``.

Pins
----

The LEF abstract is the reference for pin shapes. Every pin sits on the die edge.

===== ===== ========= ================================================================ ===== ========
Edge  Layer Pitch um  Ports, in order                                                  Pins  First at
===== ===== ========= ================================================================ ===== ========
south M5    1.248     pc_tdata[0] to pc_tdata[191], pc_tvalid, pc_tlast, pc_tuser[0]   205   x 109.644
                      to pc_tuser[9], pc_tready, west to east
north M5    3.936     fb_tdata[0] to fb_tdata[63], fb_tvalid, fb_tlast, fb_tready,     67    x 110.988
                      west to east
west  M4    0.864     core_clk, cfg_clk, core_rst_n, cfg_rst_n, then the AXI4-Lite     128   y 118.380
                      channels aw, w, b, ar and r (address, data, strobe, response,
                      valid, ready), csr_irq, scan_en, scan_in[0] to scan_in[7],
                      scan_out[0] to scan_out[7], north to south
===== ===== ========= ================================================================ ===== ========

The south order is the spatial mapper's bit order. pc_tdata[n] is centred at x = 109.644 + 1.248n um,
so pc_tdata[191] is at x = 348.012 um and pc_tready at x = 364.236 um. The pins are 24 nm wide and
84 nm deep, on the M5 and M4 track grids.

Clocks
------

======================================== =======================================================
Requirement                              Value
======================================== =======================================================
core_clk period                          941 ps (1.0625 GHz)
cfg_clk period                           1,882 ps, divided 2:1 from the source of core_clk
cfg_clk phase                            rising edges on every other rising edge of core_clk
skew between the core_clk and cfg_clk    at most 20 ps at the block's pins, either sign
ports
scan shift                               both clock ports at 10 ns (100 MHz) with scan_en high
======================================== =======================================================

The two clock domains exchange commands, sizes and status through registers that are timed together
inside the block. The constraints add the 20 ps of port skew to the setup and hold uncertainty between
the clocks in both directions (48 ps setup, 28 ps hold). The timing models cannot show a larger skew,
because these paths lie inside the block, so the SoC's clock tree must be checked against this limit on
its own. In the views of releases 1.0.1 and 1.1 the mean clock arrival at the registers is 331 ps (core_clk) and
347 ps (cfg_clk) after the port at SS, 250 ps and 255 ps at TT, and 204 ps and 201 ps at FF. The models
include these latencies.

Resets
------

core_rst_n and cfg_rst_n are synchronous and active low, each in its own clock domain, with the input
budgets of the SDC. core_rst_n must stay low for at least 8 core_clk cycles and cfg_rst_n for at least 4
cfg_clk cycles. At power-up both must be asserted, and cfg_rst_n must be low no later than core_rst_n is
released, because until the cfg domain has been reset its command toggles are arbitrary. After that,
either reset may be applied alone. What each does is given in the txbf interface document (Resets).

Port timing
-----------

======================================== ============ ======== ========== ============
Ports                                    Clock        Edge     Input ps   Output ps
======================================== ============ ======== ========== ============
fb_tdata, fb_tvalid, fb_tlast, fb_tready core_clk     north    376        376
pc_tdata, pc_tvalid, pc_tlast, pc_tuser, core_clk     south    376        376
pc_tready
csr_*, cfg_rst_n                         cfg_clk      west     1,035      1,035
core_rst_n, scan_en, scan_in, scan_out   core_clk     west     376.4      376.4
======================================== ============ ======== ========== ============

The table gives the budgets of releases 1.0.1 to 1.2 at 941 ps. In release 1.3, at 833 ps, those of the
last row are 333.2 ps, and the others stand.

The budgets are the external delays of the func SDC, counted from the mean clock arrival at the block's
registers, with a minimum delay of 0 everywhere, a BUFx2_ASAP7_75t_R driving every input and 4 fF on
every output. In the shift mode every port has a budget of 3,000 ps at 10 ns. scan_en must stay low
in functional operation, and the func SDC holds it at 0, so its func budget reaches no path. Since
1.4.1 the shift mode leaves it free and times it from its 3,000 ps budget, setup and hold at SS and
FF, to every scan flop's SE pin, every clock gate's test pin and the banks' ce and we gates. The
release runs of 1.4 and older held it at 1 in the shift mode, so they did not time it.

Every signal port but scan_en has one buffer of its own in the row next to its pin, no more than 10 um
away, and nothing else on the port's net (flow/port_buffers.tcl; ``make check-routed`` holds the
distance). The load and slew that a top applies at a pin therefore fall inside the models' tables. The
clock ports feed the roots of their trees, and scan_en feeds its buffer tree directly.

Scan
----

Every flop is a scan flop, on one of eight chains from scan_in[i] to scan_out[i], balanced to within one
flop (3,082 flops each in the layout of the scan shift record). scan_en high selects shift: every scan
flop takes its scan input, every clock gate is held open, and the SRAMs keep ce and we low. Shift runs
with both clock ports at 100 MHz under txbf_shift.sdc. Chain 0 holds the cfg_clk flops and passes to the
core_clk flops through one lockup latch (scan_lockup_0, a DLLx1 on cfg_clk). The shift constraints keep
the 20 ps of port skew between the clocks, so the SoC's limit on it holds in shift too. The ASAP7 scan
flop has only an inverting output, and hold buffers and inverters sit on the chains, so the polarity of
each chain must be traced from the netlist. ``make scan-sim`` traces the chains and shifts them in the
simulator, as the run record of the scan shift check describes.

Supplies and keep-outs
----------------------

The block has no ring. Its supply pins are the M9 straps of its own grid, and the SoC feeds each rail
from above at fixed points on them. The figures below were read from the routed layout of commit 4aa700e
(after the ECO) and from the feed that ``make supply-points`` writes from it. Every coordinate is in the
block's frame, with the origin at the lower-left corner of the die, as in the LEF.

============================= ======================================================================
Item                          Value
============================= ======================================================================
supply pins                   VDD and VSS on M9, vertical straps 2.0 um wide, from y = 2.151 to
                              118.809 um, 7.2 um apart and alternating (pitch 14.4 um a pair)
M9 strap centres              VSS at x = 4.16 + 14.4k um (k = 0 to 32), VDD at x = 11.36 + 14.4k um
                              (k = 0 to 31)
M8 straps                     horizontal, 2.0 um wide, pitch 10.8 um a pair, VSS centred at
                              y = 4.16 + 10.8k um and VDD at y = 7.76 + 10.8k um (k = 0 to 10)
feed rows                     y = 20, 60 and 100 um
VDD feed points               x = 11.36 + 43.2k um, k = 0 to 10, in each row (33 points)
VSS feed points               x = 32.96 + 43.2k um, k = 0 to 10, in each row (33 points)
orientation                   R0 or MX
============================= ======================================================================

The feed points form an array of 21.6 x 40 um, with VDD and VSS on alternate columns, so each rail has
a column every 43.2 um and 33 points. That is far finer than C4 or copper-pillar bumps, so we assume
either fine-pitch bumps at this array or the SoC's own grid above M9, tapping down to the straps at these
points. The SoC must feed every point, with the block placed so that its columns and rows fall on the
SoC's array (x aligned modulo 43.2 um, y modulo 40 um). The block draws 78.8 mW at sign-off's typical
corner on the sustained workload, about 113 mA a rail, or 3.4 mA a point on average.

The feed fixes the orientation. A mirror about the vertical axis (MY or R180) maps a column at x to
470.178 - x. Computed from the straps of the routed DEF, every column of a mirrored block then lies
1.058 um from the centre of its strap, which is beyond the strap's half width of 1.0 um, so no point
feeds its rail. Shifting the block by that amount would put the columns back on straps, but at points
that the drop analysis has not used. The block must therefore be placed R0 or MX. Under MX the rows
fall at y = 20.96, 60.96 and 100.96 um in the block's frame, still on every strap.

The static IR-drop limit is 3% of the nominal 0.7 V on each rail, with 3.0 mW for each of the eight
SRAMs, measured with ideal supplies at these points. It is the block's own share: the drop in the SoC's
grid, bumps and package adds to it and must be budgeted by the SoC. Sign-off's layout checks on the
layout of 4aa700e give:

======================= ====================================================================
Rail                    Worst static drop
======================= ====================================================================
VDD                     1.29% (9.03 mV) at ``clkbuf_4_0__f_core_clk``, x = 96.3, y = 87.2 um
VSS                     1.27% (8.86 mV) at ``clkbuf_0_u_csr__0141_``, x = 12.4, y = 86.9 um
worst bank              7.2 mV (B7, VDD)
======================= ====================================================================

A sparser feed shows what the block needs from the SoC. ``make ir-sparse`` runs sign-off's drop check
on the same layout with the feed points of every second column of each rail, in the middle row only:

=================================================== ========== ==========
Feed                                                VDD        VSS
=================================================== ========== ==========
every point (33 a rail, the requirement)            1.29%      1.27%
every second column, middle row only (6 a rail)     3.11%      2.91%
=================================================== ========== ==========

With a sixth of the points the block just misses its 3% on VDD, so the SoC must feed every point of the
table above.

M8 and M9 are the block's supply layers, and its straps take 37% of M8 and 28% of M9. The abstract blocks
every layer from M1 to M9, and the implant layers, over the whole die. The SoC must therefore place
nothing over the block, route no signal across it on any layer, and put no wire of its own on M8 or M9
over it, the gaps between the straps included. Its supply reaches the block only through the M9 straps.
Signals connect only at the edge pins, on M5 to the north and south and on M4 to the west.

Estimates
---------

The SRAM (fakeram_256x128) has a typical timing view only, which every corner reads, with 10% of derate
either way on its own delays. All timing through the banks at SS and FF is therefore an estimate. No port
path of the block starts or ends at a bank, so the port arcs of the models do not rest on this view, but
the block's internal slack does. The IR drop and the power figures rest on the stated 3.0 mW for each
SRAM and are estimates too.

Bit-slice placement
-------------------

Every lane pipeline register and every flop of the triangular array is placed at a bit-ordered site
before global placement, and must still be there after detailed placement and after routing. The sites
depend on the register names of the synthesized netlist, so they must be written again whenever the
netlist changes, for example after an RTL change, a new LANES value or a change of synthesis settings.

The sites are written by::

    make synth floorplan
    make slice-sites

``make slice-sites`` runs scripts/gen_slice_sites.py, which reads:

* the synthesized netlist, where the slice flops are found by name (``g_lane[L].u_lane.*`` for lane L
  and ``u_tri.*`` for the triangular array). The last index of a register name is its bit, and the rest
  names its word.
* the floorplan DEF (build/flow/txbf_base_floorplan.def), for its rows, the eight banks and the tap
  cells, whose sites it leaves free.
* the cell LEFs, for the widths of the scan flops that will replace the flops.

It writes two files, which are committed with the netlist change:

* flow/slice_sites.tcl, one ``place_inst ... -status FIRM`` command per flop. flow/slices.tcl sources
  it from the hook before global placement (flow/pre_place.tcl). If the file is missing, the flow warns
  (FLW 920) and places no slice.
* flow/slice_sites.tsv, the table of instance, x, y, slice and bit that the checks read.

The slice area is the hub between banks B3 and B4, within the rows between the script's
``--band-floor`` and ``--band-ceiling`` shares of the core height. Each slice divides those rows into as
many bands as its widest word has bits, and bit i of every word sits in band i, counted from the south.
The slices stand side by side from west to east, with half the lanes west of the triangular array. The
column pitch is the widest scan flop over ``--density``. The script stops with an error when the
netlist has no slice flops, the floorplan has not eight banks, the bands do not fit in the rows or the
slices do not fit in the hub, and prints the flop count, band height and width used when it succeeds.

Two targets check the placed and routed design against the table. ``make check-floorplan`` holds the
placed DEF to it (with the other floorplan and scan targets), and ``make check-routed`` the routed DEF.
Each flop must lie within 0.01 um of its site, and the check reports how many do and the first that
does not. After a netlist change, run ``make slice-sites`` before ``make place``, since a stale table
names flops that no longer exist and the check then fails. Note that writing flow/slice_sites.tcl makes
the floorplan stage out of date, because that stage depends on every flow script, so the next ``make
place`` repeats the floorplan. The floorplan does not read the sites, so they stay valid.
