Static drop of release 1.2: where the worst node lies
======================================================

Release 1.2 passed sign-off with a static drop of 1.83% on VDD and 1.15% on VSS, against 1.51% and
1.28% in release 1.1, although its power fell from 79.6 to 56.3 mW. This record traces both worst
nodes. Every figure comes from the release run of 761a4a5 (a clean checkout, ``make signoff``): the
drop check's node voltages, branch currents and logs (build/signoff/txbf_1.2/ir and txbf_1.1/ir),
the power check's per-instance power (power/instances.tsv), and the routed DEFs of both releases
(release_1.2_eco and base_1.1). Both sign-off folders were complete, so the drop check was not run
again. ``make ir-trace`` places those reports on the layout (scripts/ir_trace.py). It computes no
drop of its own, and for this record it was run with ``IR_BUILD`` set to the build folder of that
checkout.

Worst nodes
-----------

======= ======= ======================= =============================================================
Rail    Release Worst drop              Where
======= ======= ======================= =============================================================
VDD     1.2     12.79 mV (1.83%)        (73.82, 87.21) um, M1 rail, node of clkbuf_5_2__f_core_clk
VDD     1.1     10.58 mV (1.51%)        (77.60, 87.21) um, M1 rail, node of clkbuf_7_2__f_core_clk
VSS     1.2     8.09 mV (1.15%)         (123.98, 51.84) um, M1 rail, node of clkbuf_leaf_316_core_clk
VSS     1.1     8.93 mV (1.28%)         (118.69, 42.12) um, M1 rail, node of clkbuf_8_20__f_core_clk
======= ======= ======================= =============================================================

The VDD worst node of both releases is on the same rail: the VDD rail at y = 87.21 um, which is the
bottom edge of row 315, the first row above the 1 um top halo of the banks (the banks span y = 2.16
to 86.16 um). In 1.2 it stands over bank 2 (u_stack.g_bank[2], x = 61.60 to 78.32 um), 1.05 um above
its top edge. At the same place 1.1 reads 10.44 mV. The VSS worst node of both releases lies in the
west end of the hub, among the lane 0 pipeline registers, 10 to 15 um east of bank 3.

.. image:: ir_1.2_vdd.png
   :width: 700

The VDD map of 1.2 from sign-off's node voltages (``make ir-trace``): the worst drop in each 1 um bin,
blue for none and red for 12.79 mV, with the banks outlined in white and the worst node ringed. The
lower panel enlarges x = 38.8 to 108.8 um, y = 81.2 to 95.2 um in bins of 0.5 um by one row pair, and
shows the red line of row 315 over banks 1 and 2.

The grid at the VDD node
------------------------

The upper grid is close to the node. The nearest M8 VDD strap runs 2.85 um below it (y = 82.36 to
84.36 um), the nearest M9 strap 3.86 um to the west (x = 67.96 to 69.96 um), the nearest M8 to M9 via
stack is 6.20 um away at (68.96, 83.36), a bank riser on M7 with its M7 to M8 via is 3 to 4 um away,
and the nearest supply point is (54.56, 100.00) on M9, 23.1 um away. What is missing is the link from
the rail itself to M5. The core's VDD M5 straps over the bank columns start at y = 87.727 um, above
this rail, while the VSS straps start at 87.457 um and reach the VSS rail of the same row. The branch
currents of the drop check show the result on the rail at 87.21 um:

.. code-block:: text

    rail at y 87.21: 60 vias up from M2, usually 5.4 um apart
    vias on each side of the node: x 40.42 and 83.62 (43.2 um apart, 33.4 and 9.8 um away)
    stretches of the rail at y 87.21 without a via up (worst drop on each, 1.2, 1.1):
      x 8.02 to 35.02 (27.0 um, over bank 0): 2.80 mV, 3.61 mV
      x 40.42 to 83.62 (43.2 um, over banks 1 and 2): 12.79 mV, 10.58 mV
      x 89.02 to 110.62 (21.6 um, over bank 3): 4.02 mV, 6.90 mV
      x 369.82 to 391.42 (21.6 um, over bank 4): 2.18 mV, 3.39 mV
      x 402.22 to 440.02 (37.8 um, over banks 5 and 6): 3.63 mV, 8.10 mV

Over each bank, row 315 draws its VDD current along a 0.018 um wide M1 and M2 rail to the nearest
via stack beyond the bank. The longest stretches lie over the two pairs whose backs abut (banks 1 and
2, and banks 5 and 6). The next VDD rail up, at 88.29 um, has its vias every 5.4 um and reads 2.9 mV
at x = 74 um in 1.2 (4.3 mV in 1.1). The grid is the same in both releases because both were built
from the same power grid script.

Why it rose
-----------

The total current on the stretch over banks 1 and 2 fell, but it moved to the far end of the stretch.
Sign-off's per-instance power of the cells on that stretch of rail (78 cells in both releases, mostly
fill):

======= ========== ===============================================================================
Release Power      Largest loads on the stretch (x in um; the vias are at 40.42 and 83.62)
======= ========== ===============================================================================
1.1     60.3 uW    clkbuf_leaf_202 19.4 uW (45.41), clkbuf_leaf_212 19.3 uW (78.57), clkbuf_7_2__f
                   7.4 uW (77.60), clkbuf_7_1__f 7.4 uW (44.44), clkbuf_leaf_248 5.0 uW (79.62)
1.2     42.5 uW    clkbuf_7_20__f 14.8 uW (75.44), clkbuf_leaf_215 11.3 uW (76.36), clkbuf_5_2__f
                   11.1 uW (73.82), clkbuf_8_11__f 2.7 uW (79.35)
======= ========== ===============================================================================

In 1.1 the clock buffers on this rail stood 4 to 6 um from a via at either end. In 1.2 three clock tree
buffers, 37.2 uW together, were placed side by side at x = 73.8 to 76.4 um, 7 to 10 um from the east
via and 33 um from the west one, which is where the rail is farthest from a supply. One of them,
clkbuf_5_2__f_core_clk, drives the clock gates of banks 2 and 3 (their u_bank_gate.u_icg, at the top
of the channel between the two banks) and a leaf buffer, which is likely why it sits at the top of
bank 2. Row 315 over the banks is mostly fill, so the tree's buffers find free sites there.
Within 5 um of the node, the cells draw 66.8 uW in 1.2 against 100.3 uW in 1.1, so local density is
not the cause. The via at the east end carries 40.3 uA in 1.2 and 40.8 uA in 1.1, while the one at
the west end fell from 36.0 to 11.6 uA, since the loads moved east.

The rest of the die fell. Away from the unconnected stretches, the worst VDD drop is 8.30 mV (1.19%) at
(123.98, 51.57) in 1.2 against 8.96 mV (1.28%) at (124.55, 51.03) in 1.1, in the hub's west end. Each
bank draws 3.16 mW in the drop check of 1.2 (its Liberty power with the clock gated, plus the 3.0 mW
that the limits assume) against 5.99 mW in 1.1, and the standard cells draw about the same (31.0
against 31.7 mW).

The VSS worst node is not on such a stretch. Its rail has a via every 5.4 um (2.9 and 2.5 um from the
node). The cells within 5 um draw 495.8 uW in 1.2 and 488.9 uW in 1.1, the densest part of lane 0
with its leaf clock buffers. The node is 9.4 um from the supply point at (119.36, 60.00), 3.62 um from
the M9 VSS strap at x = 118.36 to 120.36 um, and 6.44 um from the M8 to M9 via at (119.36, 47.36).
Its drop fell from 8.93 to 8.09 mV with the rest of the map.

What would lower it
-------------------

The first fix is in the grid script below M8, and it leaves the M8 and M9 straps as they are. The bank
grid's halo (``define_pdn_grid -name banks ... -halo``) trims the core's M5 straps. With a top halo
of 0.9 um or 0.5 um in place of 1.0 um, the grid script alone, run on the floorplan database of 1.2
(release_1.2/2_3_floorplan_tapcell.odb) in the router's session and not written back, started the
VDD M5 straps over bank 2 at y = 87.187 um instead of 87.727 um and placed an M2 to M5 via stack on
the rail at 87.21 um on each of the four VDD straps over bank 2. With 1.0 um it gave 87.727 um and no
via there, as in the release. The rail would then be fed every 5.4 um like its neighbours. From the
same map, the worst VDD node would then be set elsewhere (8.30 mV, 1.19%, in 1.2), but that is a
reading of the old map, not a result. A real figure needs a layout with the new halo and the drop
check on it, with the rule check over the bank tops, and neither was run.

A second measure, for placement alone, is to keep clock tree buffers and other strong cells off row
315 over the bank columns (a placement blockage one row high above each bank, or a keep-out on the
tree's buffers there). It helps only if the grid stays as it is, and it takes rows from the channel
tops where the bank clock gates stand.

What was not done
-----------------

The drop check was not run again, and nothing in the release folders was written. The halo trial was
run only up to the grid, with no placement, routing, rule check or drop check. The per-instance power
is sign-off's, so the SRAM power remains the estimate that the limits assume. Dynamic drop was not
analysed.
