Release 1.4 plan
================

Release 1.4 is release 1.3, the 1.2 GHz grade, laid out again with spare cells and a revision field
that a metal-only change can set. Function, clocks, targets, outline, ports, pins and pin order are
those of 1.3, and the ID register still reads version 1. What changes is what an SoC can do after
tape-out: the next fix to the block can be made in the metal layers of this database, with the base
masks unchanged, and software can read which metal revision it runs on.

The block is synthesized from its own patched copy (eco/txbf_1.4_rtl.patch after the patches of 1.1
and 1.2), laid out with its own settings (flow/1.4/config.mk) and build folder, and signed off by
signoff/txbf_1.4.toml against the footprint of the routed 1.3 database. Releases 1.0.1 to 1.3 build
from main as released.

What a metal-only fix of this block needs
-----------------------------------------

The likely fixes follow from where the block's behaviour is decided by a few gates rather than by
arithmetic. The datapath (lanes, reconstructor, coefficient unit, triangular array) is bit-exact
against the model and wide. A fault there is a wrong constant or a rounding step and needs far more
than spare gates, so it is not planned for. The control units are another matter:

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Unit
     - Typical fix
     - Cells it takes
   * - u_csr
     - An address decode term, a read-mux leg, a reset value, a write side effect, an interrupt
       enable or status bit, a sticky flag, the revision number
     - NAND2, NOR2, AO22 (a mux leg), an inverter, a flop
   * - u_seq
     - A state transition or its condition, a counter end, a done or error flag
     - NAND2, NOR2, AO21, OAI21, a flop
   * - u_ingest
     - TREADY or TLAST handling of the feedback stream, a field's valid flag
     - AND2, OR2, NOR2, a flop to register a flag
   * - u_out
     - TVALID, TLAST or TUSER of the precoder stream, their idle values (as the ECO of 1.1 did
       for pc_tlast and pc_tuser)
     - AND2, AO21, a buffer to drive a port net again
   * - any
     - A polarity, a compare of two bits, a net made longer by a rewire
     - an inverter, XOR2, BUFx4

The flops of the design are scan flops (SDFHx1), swapped in after synthesis from the plain flops
DFFHQNx1. A spare flop is a DFFHQNx1, the design's own flop before the swap. It stays off the eight
scan chains, so the chains and their balance are those of a design without spares. A spare flop used by a fix is therefore not scanned; the fix's note must say so, and its
faults count as untested until the next base revision.

One spare group
---------------

Each group holds the cells below, all LVT like the bulk of the logic, with every input tied low by
two TIELOx1 cells of its own and every output open. The flops' clock pins hang on the core_clk port
until the clock tree is built and on a leaf of it afterwards (see the table of costs).

.. list-table::
   :header-rows: 1
   :widths: 30 10 20

   * - Cell
     - Count
     - Area (um2)
   * - INVx2
     - 2
     - 0.117
   * - NAND2x1, NOR2x1
     - 2 each
     - 0.350
   * - AND2x2, OR2x2
     - 1 each
     - 0.175
   * - AO22x1
     - 2
     - 0.262
   * - AO21x1, OAI21x1
     - 1 each
     - 0.204
   * - XOR2x2
     - 1
     - 0.160
   * - BUFx4
     - 1
     - 0.102
   * - DFFHQNx1
     - 2
     - 0.583
   * - TIELOx1 (ties)
     - 2
     - 0.087
   * - Group
     - 18
     - 2.041

A group has 33 tied inputs, 18 on one tie cell and 15 on the other. The drive strengths are the x1 and x2 cells
that repair uses most in this design (INVx1 to INVx3, NAND2x1, AO21x1, AO22x1), so that a spare can
take the place of the gate that a fix changes without a new timing problem. The BUFx4 restores the
edge of a net that a rewire makes longer.

Number and place of the groups
------------------------------

Every logic cell of the core must have a complete group within 30 um (Manhattan distance from the
cell's centre to every member of the group). In M2 to M4 at this block's density, 30 um is a short
route that a metal fix can make without a timing risk, and two groups within reach of most cells
leave a choice. The group places are found on the globally placed design by scripts/spare_places.py:

* candidates on a 4 um grid over the core, none within 2 um of a bank's keep-out (the bank grown by
  its 1 um halo) or of a slice site;
* every logic cell must have a candidate within 25 um, which leaves 5 um of the 30 for the group's
  own spread and for legalization;
* every 2 um of the core outside the banks counts as a cell too, because repair, the port buffers and
  the tree put cells after this stage where none stood (the port buffers on the west edge were 38 um
  from any group in a trial without this);
* every cell of the control units (u_csr, u_seq, u_ingest and u_out) must have one within 15 um, so
  that the units where fixes are likely have groups denser than the rest;
* groups are taken greedily, each time the candidate that reaches the most cells still uncovered;
  a candidate where the placed cells already fill more than 60% of a 10 um window is taken only
  where nothing else reaches. The slice-column ends, where congestion collects, are such windows.

The triangular array is 42 um tall and full of slice sites. Its middle is 25.4 and 26.6 um from the
nearest candidates above and below it, so the cover puts some groups inside the array's box, on
candidates between the slice columns. The channels between paired banks are 14 um wide and hold the banks'
own registers in 2 um strips beside a placement blockage that keeps the channel's middle free for the
pin escapes. Cells there are farther than 30 um from anything outside the channel, so groups must
stand in it. The detailed placer puts nothing in a blockage and found no room in the full strips (in
the first trial it spread one group over 36 um), so a group whose centre falls in a blockage is put
on legal sites inside it by the stage itself and fixed. Eighteen small cells take well under 1% of
the channel's tracks, and the blockage is cut around the group's own box. No filler goes into a
blockage, so each row of such a group would be an n-well without a tap: the routed ECO puts a tap
cell at the end of each of those rows, in a free site of the channel, after its repair
(flow/1.4/channel_taps.tcl), so that nothing else moves.

On the placed design this gives 122 groups for 113,383 logic cells, 12,521 of them in the control
units: 2,196 spare cells and 249 um2, about 1.3% of the cell area of 1.3. Together with the revision
cells below the spares cost about 250 um2, well inside the cell area goal of 21,000 um2 (1.3:
19,608). The figures of the release run are in runs/.

The stage (flow/1.4/spares.tcl, run after the scan stitch of global placement) creates the cells by
query from the config's group list, names them spare_NNN_KIND_K and their ties spare_NNN_tie_K,
marks every spare and tie net dont_touch, and places each group in three rows about its centre.
After detailed placement every spare and revision tie is fixed (FIRM), so that the clock tree, repair
and the routed ECO place around it and none of them can resize, remove or move a spare.

The revision field
------------------

Bits 15:8 of the ID register (the version, 8'h01) come from txbf_revision, a wrapper of one module
in its own file like the SRAM and clock-gate wrappers. Each bit is a TIEHIx1 or TIELOx1 cell
instantiated in the RTL. Synthesis keeps instantiated cells, so the bits are not folded into the
read multiplexer: each tie drives its own read-mux gate. The wrapper uses the SLVT tie cells because
the flow replaces every tie cell of its own (LVT) master with one at each load, and renames it. The
layout stage places beside each of the eight a tie cell of the other value, spare_revision_B_lo or
spare_revision_B_hi, with its output open. To set revision 2, a metal change moves the read-mux pin
of bit 0 from its TIEHI to spare_revision_0_lo and that of bit 1 from its TIELO to
spare_revision_1_hi. The ties, their nets and the read-mux gates that they feed are dont_touch. The
patch is eco/txbf_1.4_rtl.patch, applied after those of 1.1 and 1.2; the
bench, coverage, mutants, gate-level runs and equivalence all run on the patched copy, and the
locked bench reads the ID as in 1.3.

Costs and how the flow keeps the spares
---------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Figure
     - Effect of the spares
     - How it is held
   * - Setup, hold
     - No spare is on a timed path: inputs are constants and outputs open. The spare flops' D
       pins are constant, so they add no endpoint to repair.
     - Checked by sign-off at SS, TT and FF
   * - Clock tree
     - 204 spare flops as sinks raised the skew of core_clk from 50 to 70 ps in the first trial,
       with branches to flops that stand alone. They hang on the core_clk port until the tree is
       built (so that timing sees them clocked), leave it while the tree is built, and then join
       the core_clk or cfg_clk leaf whose driver is nearest, a leaf behind a clock gate counted 20 um
       farther and a late leaf or one of 18 pins 30 um farther: one pin more on a leaf of up to 16.
       Then the drivers of the latest leaves are sized up (flow/1.4/leaf_sizing.tcl). 81% of the flops are behind clock gates of the
       RTL, so a fix that needs a free-running flop may have to move the clock pin too; the spare map
       names each spare's leaf.
     - Skew and clock-pin slew targets (40 ps, 60 ps at TT)
   * - Congestion
     - 18 cells of about 2 um2 every 30 um or so. Candidates in crowded windows, at the
       slice-column ends among them, are taken last.
     - Global-route overflow at most 104 tracks
   * - Power and drop
     - A spare flop's clock pin draws about 1 uW at 1.2 GHz (0.87 fJ a cycle at TT), about 0.25 mW
       for the 244 flops, and the rest leaks
     - Static drop per rail
   * - Removal
     - Repair, the tree builder and the ECO skip dont_touch cells and nets; FIRM cells are not
       moved by any later detailed placement
     - The spare check after placement and after routing

The own check (scripts/check_spares.py) counts the groups and cells by kind against the stage's own
list, measures the 30 um reach, and checks that every input is tied or on a clock tree, every output
is open, no spare is on a slice site or in a keep-out, and the revision cells are paired. The shift
simulation takes the spare flops as cells off the chains on purpose and checks their number.

Qualification
-------------

On a scratch copy of the routed 1.4 database a scripted metal-only change (flow/eco_metal.tcl, the
ECO stage of a metal-only change on 1.4) sets the revision to 2 and connects spare cells into the
logic of u_csr, with a spare flop moved between the two clock trees by metal alone. The trial moves
one from its cfg_clk leaf to the core_clk leaf of the register it feeds, because the cfg_clk leaves
near u_csr's spare flops also clock error_seen, whose hold slack is below 5 ps
(runs/eco_trial_1.4.rst). A
scratch sign-off configuration with a [frozen] table on the routed 1.4 DEF (base_layers, ports, pins,
pin_order, outline) must pass its frozen and routing checks, with setup and hold met at SS and FF.
If the trial needs a change of the base layers, the base is wrong and is fixed.
