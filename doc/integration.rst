txbf integration notes
======================

txbf is one flat ASAP7 macro. These notes list what the SoC must provide at its boundary and what the
block's timing views assume. Items marked as checked must be met by the chip's own timing, because the
block's Liberty model does not contain the paths that depend on them.

Clocks
------

======================================== ===================================================== =======
Requirement                              Value                                                 Checked
======================================== ===================================================== =======
core_clk period                          941 ps (1.0625 GHz)                                   yes
cfg_clk period                           1,882 ps, divided 2:1 from the source of core_clk     yes
cfg_clk phase                            rising edges on every other rising edge of core_clk   yes
skew between the core_clk and cfg_clk    at most 20 ps at the block's pins, either sign        yes
ports
scan shift                               both clocks at 10 ns with scan_en high                 no
======================================== ===================================================== =======

The two clock domains exchange commands, sizes and status through plain registers, timed together inside
the block. The block's constraints add the 20 ps of port skew to the setup and hold uncertainty between
the clocks in both directions (48 ps setup, 28 ps hold). A larger skew at the SoC breaks these internal
paths without any sign in the chip's timing of the block model, so the chip's clock tree must be checked
against this limit.

Resets
------

core_rst_n and cfg_rst_n are synchronous, active low, each in its own clock domain, with the input
budgets of the sign-off limits. core_rst_n must stay low for at least 8 core_clk cycles and cfg_rst_n for
at least 4 cfg_clk cycles. Either may be applied alone once both have been applied after power-up, where
cfg_rst_n must be low no later than core_rst_n is released. What each does is in the interface document
(Resets).

Ports
-----

The feedback stream abuts the MAC on the north edge and the precoder stream abuts the TX baseband on the
south edge, each with 376 ps of external delay at core_clk. The AXI4-Lite slave and the interrupt are on the
west edge with 1,035 ps at cfg_clk. The precoder pins run from pc_tdata[0] at the west end to
pc_tdata[191], then pc_tvalid, pc_tlast, pc_tuser and pc_tready, in the spatial mapper's bit order.

Supplies
--------

VDD and VSS pins are on M9, as 22 vertical straps of 1.6 um for each rail at a pitch of 21.6 um. The VSS
straps are centred at x = 8.16 + 21.6k um and the VDD straps 3.2 um east of them (k = 0 to 21), in the
block's frame. M8 and M9 carry only the supply grid, and signals stay on M2 to M7. The block has no ring.

The SoC feeds the block through the bumps over it, and the block's drop analysis assumes one bump column
over every M9 strap pair, with VDD and VSS on alternate pairs, in two rows at y = 30 and 90 um. The SoC
must feed each rail at least at these points:

===== ======================================= ================ ======
Rail  Columns, x (um)                         Rows, y (um)     Points
===== ======================================= ================ ======
VDD   11.36 + 43.2k, k = 0 to 10              30 and 90        22
VSS   29.76 + 43.2k, k = 0 to 10              30 and 90        22
===== ======================================= ================ ======

signoff/txbf_supply.toml holds these points, written from the routed layout by ``make supply-points``. The
static IR-drop limit of the block is 3% per rail with 3.0 mW for each SRAM, measured from these points.
The drop in the SoC's own grid and bumps adds to it, so the chip's budget must leave the block its 3%. The
measured drop is given in the run records.

State of the views
------------------

The outline is derived from the synthesized area until RTL freeze, and is fixed at RTL freeze. The current
one has a core of 465.858 x 116.640 um and a die of 470.178 x 120.960 um, with the banks and pins as
the txbf specification (Floorplan) places them. ``make views`` writes the LEF abstract, the netlist, the
SDC, and SPEF and Liberty at SS, TT and FF from the routed database into build/views/, and the flow
writes the GDS. The run record of the hand-off views gives the first set and the check of the models. The
SRAM has a typical model only, so the SS and FF arcs through the banks are estimates. No top has placed
the abstract yet.
