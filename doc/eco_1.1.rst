Release 1.1 ECO
===============

Release 1.1 defines the values of pc_tlast and pc_tuser while pc_tvalid is low (see the precoder stream in
the interface document). In 1.0.1 both come straight from entry 0 of the output stage's skid buffer, which
keeps the last beat when the buffer runs empty, so pc_tlast can stay high for many idle cycles. In 1.1 each
of the eleven outputs is ANDed with pc_tvalid in front of its port. No register changes, so every register
and every other port behaves exactly as in 1.0.1.

The change is made the way a released block is changed. The RTL, bench and scripts of 1.0.1 stay as they
are, and make still rebuilds its routed database. The RTL and bench changes are patches in eco/, applied by
make to a copy (build/eco/1.1). The netlist change is a scripted stage (flow/eco_idle.tcl) on the routed
database of 1.0.1, and release 1.1 has its own sign-off configuration.

RTL change
----------

In txbf_out.sv, the two port assignments become

.. code-block:: systemverilog

   assign pc_tuser = pc_tvalid ? skid_user_q[0] : 10'd0;
   assign pc_tlast = pc_tvalid && skid_last_q[0];

pc_tvalid is ``count_q != 0``, and count_q is cleared by a core reset, so both outputs are low from the
second core_clk edge of a reset on. The output stage takes core_rst_n through one register, so in the cycle
after the first edge pc_tvalid may still be high, and pc_tlast and pc_tuser then show the waiting beat. The output stage reads pc_tlast and pc_tuser itself only for out_done, together
with a transfer, in which pc_tvalid is high, so no register sees a different value.

The bench patch adds a monitor to every run: in each core_clk cycle after the first edge with core_rst_n
low, pc_tvalid low requires pc_tlast and pc_tuser to be zero. It must fail on the 1.0.1 RTL, whose stress
run shows 263 idle cycles with pc_tlast high.

Netlist change
--------------

In the routed 1.0.1 database each of pc_tlast and pc_tuser[9:0] is driven by its port buffer (BUFx3), which
flow/port_buffers.tcl fixed next to its pin. The ECO puts an AND2x2 (LVT) in front of each of these eleven
buffers. Its A input takes the net that fed the buffer, and its B input the net that feeds the pc_tvalid
buffer. Nothing else is disconnected.

The port buffers of pc_tvalid, pc_tlast and pc_tuser stand in the bottom row between x = 349 and 363 um.
Each gate takes the place of the nearest filler or decap cell that is at least as wide as the gate (0.324
um), so no logic cell, tap, port buffer, clock buffer or macro moves or goes. The script removes only those
fill cells, and the gaps that are left beside the gates are filled again after repair under new names.

The port buffers are dont_touch, so the script clears that flag on each buffer only while it moves the
buffer's input to the gate, and sets it again. The gate cell is set in the Makefile and passed to the
script, because the layout settings of 1.0.1 stay as they are.

Routing is incremental: the wires of the eleven data nets and of the pc_tvalid net are removed, the new
nets are added, and global and detailed routing run on those nets only, with the other wires loaded as
they are. Timing is then repaired on extracted parasitics at SS, TT and FF, but only at endpoints that
miss. The repair step of the 1.0.1 timing ECO is not used here, because it also pads endpoints that meet
hold narrowly, which resized 337 cells of 1.0.1 and added 273 hold buffers in a trial. Start cells are
locked while any repair cell is legalized. Where the database meets every corner after routing, as
expected, the repair adds and resizes nothing, and the sign-off goals hold the ECO to eleven added cells
and no moved, removed or resized one.

Timing budget
-------------

The outputs must be valid 376 ps before the next core_clk edge. On sign-off's parasitics of 1.0.1 at SS the
worst of the twelve precoder control outputs is pc_tvalid, with 173.0 ps of slack. Its path runs from
count_q through the AND3 that makes pc_tvalid and its inverter (arrival 647 ps) to the port buffer (705 ps).
The gated ports add the AND2 (about 30 ps at SS) and a short branch of the pc_tvalid net, which ends at
x = 349 um beside the new gates, so their slack should stay near 140 ps. The skid buffer's own paths to
pc_tuser[9] have 198 ps today and also gain one gate.

Hold at the outputs has a bound of 0 ps and 114 ps of slack today at SS on these ports. The gates only add
delay, so hold there gets better. The pc_tvalid net gets eleven gate inputs (about 6 fF at SS) on top of its
two loads. Its driver is an INVx4, and the internal paths from it (pop and the buffer's count) are timed
again at every corner after the ECO.

Reset, scan and equivalence
---------------------------

The gates hold no state, so reset behaviour changes only at the eleven ports, and only in the way the
interface states. The scan chains, their order and the lockup latch are unchanged, and the new gates are
not in any chain. In shift mode the gated outputs toggle with count_q, which no test reads.

Sign-off compares the ECO's netlist with a synthesis of the patched copy (files.synth), and the netlist with
the patched RTL. Both match register by register, because the registers are those of 1.0.1 under their
names and only the eleven output functions change.

Sign-off configuration
----------------------

signoff/txbf_1.1.toml includes the same locked limits and names the patched copy, the synthesis of the copy
and the ECO's DEF and GDS. Its [frozen] table takes the 1.0.1 routed DEF as start and keeps ports, pins,
pin order, outline, clock tree and placement. Its goals bound the cells moved, removed and resized at zero
and the cells added at eleven. Fill cells are not counted by that check.

The project's own checks (floorplan and scan targets with slice sites, port buffers and chains, scan shift
simulation, four-state reset simulation and the clock report) run on the ECO database as they do on 1.0.1.
