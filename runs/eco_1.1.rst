Release 1.1 ECO
===============

Release 1.1 gates pc_tlast and pc_tuser with pc_tvalid (doc/eco_1.1.rst). It was made as an ECO on the
routed database of 1.0.1, and its release run is run 16 of the runs table: a clean checkout of
cfbb8c0 with ``make signoff``, which rebuilt 1.0.1 to GDS, ran the ECO stage on it (``make
eco-idle``, flow/eco_idle.tcl), and ran the project's own checks and the sign-off command on both
configurations. The figures below come from that run unless a line names another.

Cause and fix
-------------

The ECO stage took three tries on the routed database of 1.0.1 before it changed only what the plan
asks for. The first stopped at its first gate with ``[ERROR ODB-0370] Attempt to disconnect term A of
dont_touch instance output379``, since flow/port_buffers.tcl marks every port buffer dont_touch. The
script now clears the flag on each buffer while it moves the buffer's input to the gate, and sets it
again. The second ran the repair step of the 1.0.1 timing ECO. The database met every corner before that
repair, yet it padded 710 endpoints that met hold narrowly, resized 336 cells of 1.0.1, inserted 273 hold
buffers and placed 791 fill cells anew::

  [INFO RSZ-0132] Resized 336 instances.
  [INFO RSZ-0032] Inserted 273 hold buffers.

The third and final stage repairs only endpoints that miss (setup margin 0, hold margin -0.01 ps, which
turns the padding off), with the cells of 1.0.1 locked while repair cells are legalized. Here nothing
missed, so the repair changed nothing::

  [INFO RSZ-0098] No setup violations found
  [INFO RSZ-0033] No hold violations found.

The independent review of the plan (doc/design_review.rst, DR-31 to DR-37) found these first two faults,
the missing bench patch, the copy's synthesis calling itself, make signoff not reaching 1.1, the reset
claim one edge early, and the gate cell set in the frozen settings. Each was fixed before the release
run.

The change
----------

============================== =================================================================
Item                           Value
============================== =================================================================
cells added                    11 AND2x2_ASAP7_75t_L, eco_idle_pc_tlast and eco_idle_pc_tuser_0 to 9
fill cells given way           11 (FILLER_0_6454 and ten more), 17 new fill cells in the gaps
cells moved, removed, resized  0, 0, 0 (sign-off's frozen check; fill is not counted)
nets rerouted                  28 (frozen check): 11 data nets, 11 gate outputs, net377
                               (pc_tvalid) and 5 other nets that the router touched
gate placement                 bottom rows, x = 350.7 to 363.2 um, beside the port buffers
detailed route                 0 violations after the gates and after the repair step
stage time                     under a minute with 8 threads
============================== =================================================================

Timing
------

Worst slack of each corner in func, in ps. The ECO stage reports the start database on sign-off's
parasitics of 1.0.1 and its result on its own extraction. Sign-off's figures are over both modes.

========================= ======== ======== ======== ======== ======== ========
Run                       SS setup SS hold  TT setup TT hold  FF setup FF hold
========================= ======== ======== ======== ======== ======== ========
ECO stage, start (1.0.1)  +27.2    +28.6    +212.7   +16.4    +275.6   +9.6
ECO stage, result         +5.1     +28.7    +217.3   +16.3    +283.5   +9.8
sign-off, 1.0.1           +27.8    +28.6    +206.6   +16.4    +271.2   +8.6
sign-off, 1.1             +27.8    +28.6    +206.4   +16.4    +269.7   +8.6
========================= ======== ======== ======== ======== ======== ========

The router's own extraction reads the core_clk setup path into u_tri.sigma_sat_q at +5.1 ps on both
databases, where sign-off reads +27.8 ps on 1.0.1, so its figures are not comparable across the two tools.

Ports
-----

Slack at the precoder's control outputs against the 376 ps output budget of the func SDC, on sign-off's
parasitics of each release (``make port-report``, each corner in its own session). The SDC counts the
budget from a reference register, so these figures differ from sign-off's port check, which counts from
the mean clock arrival.

============ ========================================== ==========================================
             1.0.1: setup / hold at SS, TT, FF (ps)      1.1: setup / hold at SS, TT, FF (ps)
============ ========================================== ==========================================
pc_tvalid    173.0/130.9  292.2/96.2  346.5/79.9        158.8/138.7  280.8/101.7  335.8/84.5
pc_tlast     285.4/115.2  362.1/90.2  391.2/80.0        131.1/133.9  261.5/103.4  321.6/89.3
pc_tuser[0]  309.5/114.1  384.9/84.0  413.4/69.3        131.1/124.5  261.4/89.8  321.5/73.6
pc_tuser[1]  290.7/128.7  373.5/96.2  404.5/77.7        130.1/162.5  260.9/117.5  321.1/93.3
pc_tuser[2]  265.7/153.2  358.3/107.3  395.3/84.7       130.1/162.5  260.9/118.8  321.1/97.2
pc_tuser[3]  262.7/154.2  352.7/110.4  390.7/89.2       130.7/162.4  261.0/117.8  321.1/93.5
pc_tuser[4]  235.5/168.7  331.7/123.9  373.1/102.1      130.7/162.1  261.0/118.6  321.1/97.5
pc_tuser[5]  225.9/173.3  328.2/127.5  371.4/104.0      130.6/162.0  260.9/118.6  320.9/97.5
pc_tuser[6]  268.1/128.3  347.2/101.7  377.9/90.3       129.8/152.8  260.3/119.3  320.5/98.0
pc_tuser[7]  287.0/133.0  363.1/99.7  393.6/84.6        130.3/154.3  260.7/114.7  320.8/95.6
pc_tuser[8]  288.8/131.6  367.8/97.7  398.6/82.7        130.3/149.6  260.7/110.5  320.7/91.7
pc_tuser[9]  198.1/204.1  314.4/142.6  365.7/110.4      129.5/162.8  260.3/119.2  320.5/98.0
============ ========================================== ==========================================

Every gated port now waits for pc_tvalid as well as its own register, and pc_tvalid's path decides all
eleven: at SS their setup slack lies between 129.5 and 131.1 ps, 28 to 29 ps under pc_tvalid's, which is
the gate and its short branch of the net. pc_tvalid itself loses 14.2 ps at SS (173.0 to 158.8 ps) to
the eleven gate inputs on its net. The worst gated port keeps 129.5 ps against the budget, so the plan's
estimate of about 140 ps was 10 ps high. Hold at a gated port now follows the earlier of its two inputs. It rises at every corner where the
port's own register path was the earlier (pc_tlast and pc_tuser[0] to [3] and [6] to [8]) and falls where
pc_tvalid's path is now earlier (pc_tuser[4], [5] and [9]; pc_tuser[9] from 110.4 to 98.0 ps at FF). The
smallest hold slack stays at pc_tuser[0], 73.6 ps at FF against 69.3 ps before.

Own checks on the ECO database
------------------------------

In the same run, on the 1.1 database (``make own-checks-eco`` with the same settings):

================================================ ==================================================
Check                                            Result on the 1.1 database
================================================ ==================================================
floorplan and scan targets (make check-routed)   pass: utilization 58.7%, pins, layers, SLVT 12.4%
slice sites                                      4,707 of 4,707 slice flops at their sites
port cells                                       380 cells on port nets, none over 10 um from its pin
scan chains                                      8 chains of 3,082 flops, none off a chain
scan shift simulation (make scan-sim)            8 chains, 3,594 cycles, pass
four-state reset, patched RTL and its synthesis  442 checks each, pass
clock report at TT                               core_clk skew 46.1 ps, worst clock-pin slew 42.3 ps,
                                                 equal to the same report on the 1.0.1 database
routed timing (make route-report)                +5.1 ps at SS on the router's extraction, TNS 0
================================================ ==================================================

Mutant 93
---------

Sign-off's mutant check on the 1.1 configuration still lists survivor 93, which sets entry 1 of
skid_last_q from entry 2 during a reset. It now changes no port at all, since the entry that it touches
reaches pc_tlast only while pc_tvalid is low, and pc_tlast is gated there. ``make mutant-induct
MUTANT=93 MUTANT_DESIGN=build/eco/1.1/design.json`` proves it equivalent to the 1.1 RTL (runs/function.rst,
Mutant 93 in release 1.1). The check does not read the project's proofs, so it keeps listing it.

Not run
-------

No dynamic drop, electromigration or timing with crosstalk was run on the ECO. The rule check samples
windows as it does for 1.0.1, and its windows of this run were not compared with the gates' location.
