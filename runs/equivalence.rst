Equivalence of the placed netlist
=================================

``make eqcheck`` proves the placed, scan-stitched netlist equal to the RTL, with scan_en held at 0 and the
scan outputs taken off both sides (see tools/README.rst for how the job is set up).

================================ ======== ============================================================
Design                           RTL      Verdict
================================ ======== ============================================================
port shell with eight banks      none     equivalent
three lanes, placed              1cea39c  inconclusive after 2,643 s (its budget), both resets named
three lanes, synthesized only    1cea39c  inconclusive after its 30-minute budget, no differing point
================================ ======== ============================================================

On the placed netlist the check named 147 points that it could not relate, starting at csr_awready,
csr_wready and csr_irq around the register block's write-ready logic, and registers without a partner
(among them the scan lockup latch). On the synthesized netlist alone it named no differing point but ran
out of time. Neither run is a pass. The check is left out of CI until it gives a verdict, and the next step
is a proof unit by unit.
