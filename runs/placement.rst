Trial placement
===============

The synthesized netlist goes through the floorplan (outline from the synthesized area at 54% and 4:1, pins,
bank pairs with their channels, taps, power grid), the scan swap, the bit-slice sites placed FIXED, global
placement, the scan stitch by location and detailed placement (``make synth place place-report``). Slack is
at the slow corner in func with the constraints of the mode (5% derates, 28 ps setup uncertainty, ideal
clocks), on placement parasitics and before any timing repair.

========================================== ======== ========= ========= ======== =====
Run                                        RTL      WNS ps    TNS ps    Cells    Util
========================================== ======== ========= ========= ======== =====
four lanes, first full placement           76e4b5b  -31.4     -621      135,720  56.0%
four lanes, bank registers fixed           897b1bf  -180.8    -23,009   136,912  56.1%
four lanes, slices in the middle 40%       897b1bf  -118.0    -17,389   136,563  55.9%
three lanes                                1cea39c  -46.1     -1,715    134,127  56.0%
three lanes, final RTL of this pass        80ff560  -46.1     -1,715    134,127  56.0%
========================================== ======== ========= ========= ======== =====

The outline that the script derives is 476.7 x 119.3 um, not the plan's 375 x 94 um, since the standard
cells take 17,700 um2 instead of 7,800. It is not frozen yet. The hub is 273 um wide.

Fixing the bank input registers in the channels beside the SRAM pins cost 150 ps, because the registers
that feed them from the hub then sit far away. Banding the slices over the middle 40% of the core's height
got back 60 ps. Going to three lanes took the netlist to 122,025 cells and the placed slack to -46.1 ps,
inside the target of -47 ps. The final RTL of this pass (the ingest write by constant slices and the
assertion gate) synthesized to the same netlist and placed identically.

Worst paths of the last run:

======================================================== ======== ===========================================
Path                                                     Slack ps Cause and planned fix
======================================================== ======== ===========================================
g_lane[1] pipe_m1_conj_q to pipe_m2_re_q[35]             -46.1    the conjugate select fans out into the
                                                                  partial-product adder of the second
                                                                  multiplier stage: apply it one stage earlier
u_seq rd_i_q[1] to g_lane[2] pipe_a_re_q[3]              -43.3    the operand select across the operand
                                                                  registers: register the decoded select
u_coef s6_h_q[1] to s7_mqh_lo_q[25]                      -31.1    the Newton multiplier's first stage
u_recon g_lane[3] x_re2[3] to lo_re[28]                  -27.6    the reconstructor multiplier's first stage
======================================================== ======== ===========================================

The project's floorplan check (``make check-floorplan``) passes on the floorplan and on the placed design:
utilization 54.3% and 56.0%, keep-outs, channels, pin sides and the south pin order, bank orientation,
routing layers, the SLVT share (6.2% of cells), 4,707 slice flops at their sites, and eight chains of 3,082
flops with one lockup latch. Its self-test catches each of ten broken layouts. ``check_power_grid`` found
VDD and VSS connected. The early sign-off run on the placed DEF passed lock, placement (taps),
exceptions, constrained and sdc.

Not produced in this pass: density and congestion maps (global routing has not run), the legalisation
displacement report, and any hold figure.
