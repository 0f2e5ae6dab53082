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
at least 4 cfg_clk cycles. Either may be applied alone. What each does is in the interface document
(Resets).

Ports
-----

The feedback stream abuts the MAC on the north edge and the precoder stream abuts the TX baseband on the
south edge, each with 376 ps of external delay at core_clk. The AXI4-Lite slave and the interrupt are on the
west edge with 1,035 ps at cfg_clk. The precoder pins run from pc_tdata[0] at the west end to
pc_tdata[191], then pc_tvalid, pc_tlast, pc_tuser and pc_tready, in the spatial mapper's bit order.

Supplies
--------

VDD and VSS pins are on M9. M8 and M9 carry only the supply mesh, and signals stay on M1 to M7. The
static IR-drop limit of the block is 3% per rail with 3.0 mW for each SRAM. It has not been measured yet.

State of the views
------------------

The outline is not frozen yet (476.7 x 119.3 um from the trial placement). No LEF, Liberty, SPEF or GDS
has been written yet.
