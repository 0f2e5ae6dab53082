Hand-off views
==============

``make views`` writes the block's integration views from a routed database into build/views/ and then
checks them. This record covers the views of the routed layout of commit 525853e, written at commit
98edf7d (view scripts of commit 7ad9a4e)::

    signoff run signoff/txbf.toml --only slack -j 2
    make views VIEWS_ODB=/var/cache/txbf-build/flow/results/asap7/txbf/base/6_final.odb THREADS=4

The database is the flow's 6_final.odb of 11:57 UTC on 23 December (md5 65f8018db82b), with its DEF
(sha256 f7c401c0) and GDS beside it. The checkout's build/flow/results linked to that folder, so that
sign-off's [files] found the same DEF. Sign-off's timing of the same DEF took 15.7 minutes and wrote
build/signoff/txbf, and the check confirms from the DEF's hash in its report that it timed this layout.
The whole sign-off run of 13:20 on the same DEF gave the same figures. ``make views`` took 46 s, of which
each corner's extraction took about 6 s.

==================== ================================================================== ============
File                 Contents                                                           Size
==================== ================================================================== ============
txbf.gds             the flow's GDS: 82,961 decap, 61,033 filler and 6,665 tap cells    199.3 MB
txbf.lef             abstract, 470.178 x 120.960 um, M1 to M9 blocked over the die      63,873 B
txbf.v               netlist without taps, filler and decap cells                       22.0 MB
txbf_func.sdc        func constraints, every value written out                          4,618 B
txbf_shift.sdc       shift constraints, every value written out                         3,555 B
txbf_ss.lib          timing model at SS                                                 1,020,268 B
txbf_tt.lib          timing model at TT                                                 1,052,835 B
txbf_ff.lib          timing model at FF                                                 1,032,819 B
txbf_{ss,tt,ff}.spef extracted parasitics, one file per corner                          208.1 MB each
==================== ================================================================== ============

How they are written
--------------------

Each corner gets a layout session of its own, with only that corner's cell libraries loaded. It extracts
the routed metal with the platform's rules, writes the SPEF, reads it back, reads the func SDC without
its ``set_driving_cell`` lines, writes the timing model and records the mean register clock arrival of
each clock. The platform has one extraction model, so the three SPEF files hold the same parasitics. The
SRAM has a typical model only, which all three corners read.

A fourth session writes the abstract and the netlist, reads the slow corner's SPEF and the whole func SDC,
and records for each clock the register that the sign-off helper picks as nearest the mean arrival. It
chose u_opnd.chan_re_q[0][86] for core_clk (mean 333.0 ps) and u_csr.waiting_index[8] for cfg_clk (mean
350.8 ps). scripts/gen_view_sdc.tcl then runs each mode's SDC from constraints/ in an interpreter of its
own in which every SDC command prints itself as evaluated. The helper's ``at_mean_arrival`` is replaced
by the recorded register, ``source`` of anything but the helper is refused, the environment is empty, and
the comments stay where they were. A line setting the clocks propagated is added at the end, since the
flow and sign-off set that themselves. The earlier ``write_sdc`` copy of 167 kB, one line per port, is
gone.

Both SDCs were read back in OpenSTA with the netlist, the SS libraries and the SS SPEF, without an
error. The func mode reads -15.9 ps of setup slack (u_csr.streams[3]) and -10.3 ps of hold slack
(u_csr.csr_rdata[29]) there, against +4.6 ps and -0.6 ps in sign-off at SS. Sign-off extracts the
parasitics itself (261 MB against our 208 MB), and the difference was not followed further. In the shift
mode OpenSTA leaves 28,419 endpoints unconstrained, the registers behind clock gates whose SE is held at
1, which sign-off times.

Check of the views
------------------

``scripts/check_views.py`` runs at the end of the target. It fails on any of:

* a model that does not read back in OpenSTA, or a corner's session log that shows a cell library of
  another corner;
* a TT or FF clock-to-output table point less than 5% below SS;
* a mode SDC that sources a file, reads a variable or a path of the build machine, or lacks clocks,
  uncertainties, loads, port delays or propagated clocks;
* sign-off's report of another layout than ``VIEWS_DEF``, or a missing one;
* a reference register of the SDC more than 5 ps from the mean clock arrival in sign-off, at any corner;
* a port whose slack, read from the model and the SDC's budget with the mean arrival of its corner, is
  negative. Each input also gets the delay of the SDC's driver (BUFx2_ASAP7_75t_R) into its capacitance
  in the model, which the model leaves out and sign-off counts;
* an output whose model slack differs from sign-off's slack at that port by more than 10% of its delay
  plus 20 ps, or a median difference over the outputs above 10 ps;
* a median of the input slacks more than 50 ps above sign-off's. Sign-off lists the worst path of each
  register only, which bounds an input's slack from above, so only that side is held.

The routed views pass:

.. code-block:: text

   views: TT against SS on 21018 table points: median 0.734, highest 0.791 at scan_out[1] early cell_fall (20.0, 92.16) (514.63 against 650.75)
   views: FF against SS on 21018 table points: median 0.581, highest 0.671 at scan_out[1] early cell_fall (0.0, 92.16) (432.99 against 644.98)
   views: build/views/txbf_shift.sdc stands alone, 796 port delays
   views: sign-off in build/signoff/txbf timed the same layout (build/flow/results/asap7/txbf/base/6_final.def)
   views: 1 passed, 0 failed

====== ===== ===================== ============================ ===================================
Corner Check Worst model slack     Outputs against sign-off     Inputs above sign-off
====== ===== ===================== ============================ ===================================
SS     setup 122.9 ps, pc_tready   median -5.9, -13.2 to +60.3  median +21.4, at most +70.7
SS     hold  63.3 ps, fb_tdata[20] median -1.4, -46.8 to +11.6  median +37.3, at most +52.2
TT     setup 234.4 ps, pc_tready   median -3.6, -9.0 to +47.0   median +14.5, at most +39.9
TT     hold  42.7 ps, fb_tdata[20] median +0.9, -37.3 to +9.3   median +27.9, at most +36.0
FF     setup 292.2 ps, pc_tready   median -4.1, -7.9 to +39.9   median +12.0, at most +26.0
FF     hold  32.0 ps, fb_tdata[20] median -0.7, -37.3 to +5.5   median +21.5, at most +29.5
====== ===== ===================== ============================ ===================================

All figures are in ps, over 251 outputs and 108 to 118 inputs that sign-off lists, and the differences
are model less sign-off. The reference registers lie 0.3 to 1.4 ps before the mean at every corner. The
driver into the inputs takes 21 to 76 ps at SS, the most on the feedback inputs, whose pins carry about
16 fF of wire into the ingest queue.

A first version of the check took the driver's delay from the clock port for every input. It then left
the inputs up to 122 ps above sign-off at SS (fb_tdata[44]). A flat timing of that port showed 61 ps in
the driver alone, against 9 ps on the clock port, so each input now gets its own.

The check fails on broken views
-------------------------------

Each case was a copy of the routed views in build/broken/ with one fault, run through the same check:

================================================= ==== =====================================================
Fault                                             Exit Findings
================================================= ==== =====================================================
FF model replaced by the SS model                 1    25,349 corner order, 505 sign-off, 116 budget
                                                       (outputs 194 ps below sign-off on the median)
precoder output budget raised from 376 to 700 ps  1    10 budget (pc_tdata[176] at -40.4 ps), 615 sign-off
FF session log with the SS libraries read as well 1    1 session
func SDC with ``source /opt/signoff/sdc.tcl``     1    does not stand alone
================================================= ==== =====================================================

The first case is the fault that one corner per session avoids. OpenROAD showed it on this block with
all three corners loaded in one session (fast model at 0.975 of SS on the median point, above SS on some
arcs). The layout tool's own writer wrote the same files whether the corners shared a session or not,
and the Makefile keeps one session per corner for both.

============================================== ========== ============ ========= ========= ======
Database and session                           Clocks     Parasitics   TT to SS  FF to SS  Check
============================================== ========== ============ ========= ========= ======
3_place, one corner a session                  ideal      placement    0.886     0.818     passed
4_cts, one corner a session                    propagated placement    0.878     0.808     passed
6_final, one corner a session                  propagated extracted    0.837     0.745     passed
6_final, three corners in one OpenROAD session propagated extracted    1.029     1.045     failed
============================================== ========== ============ ========= ========= ======

This table comes from the first routed layout (08:31 UTC, scripts of commit a7daa33). The ratios are the
highest over all clock-to-output table points.

Not checked
-----------

The models carry no OCV derate, and they came out the same with and without the 5% derates. Whether the
SRAM's own 10% derate reaches them was not checked. No port path starts or ends at a bank in sign-off's
report, so the port arcs do not rest on the typical SRAM model, but every internal path through the
banks at SS and FF does, and so does the 3.0 mW per SRAM of the IR-drop and power figures. Those are
estimates. Some outputs read up to 60 ps more slack in the model than in sign-off at SS (pc_tvalid,
scan_out[1]); the check allows 10% of the delay there. The abstract has not been placed in a top, and
sign-off has not read these views. The GDS is the flow's, with filler and decap cells but no metal
density fill, since the platform has no fill rules for ASAP7.

Views of release 1.0
--------------------

``make views`` in the clean checkout of 61efbbc, after its release run (runs/signoff.rst), wrote the views
from the ECO's routed database (build/flow/results/asap7/txbf/base_eco/6_final.odb) and held them
to that run's sign-off timing. The check failed on one output port, pc_tuser[6], whose modelled output
comes 80 to 87 ps earlier than sign-off's at every corner, against a tolerance of 10% of the delay plus
20 ps. The cause is the port's own wire. Its output buffer (output386) stands at
x = 265.1, y = 66.7 um, far from its pin on the south edge, so the port net carries 28.2 fF of wire
against 8.4 fF on pc_tuser[5]. The models' load axis of a port starts at the net's own capacitance
(28.234 fF for pc_tuser[6]), and a top that applies only the SDC's 4 fF reads the table below its first
point, where the delay is extrapolated and comes out too early. Sign-off times the real wire. Every other
port is within its tolerance, and every port has positive slack against its budget at every corner. The check's lines:

.. code-block:: text

   views: reference core_clk u_opnd.v_im_q[2][4][12]$_DFFE_PP_/CLK, mean clock arrival 339.7 ps
   views: reference cfg_clk u_csr.waiting_data[12]$_DFFE_PP_/CLK, mean clock arrival 351.0 ps
   views: SS build/views/txbf_ss.lib reads back, 412 ports, 1004 clock-to-output and 258 setup tables, clock arrival core_clk 325.7 ps, cfg_clk 345.3 ps
   views: TT build/views/txbf_tt.lib reads back, 412 ports, 1004 clock-to-output and 258 setup tables, clock arrival core_clk 245.7 ps, cfg_clk 253.9 ps
   views: FF build/views/txbf_ff.lib reads back, 412 ports, 1004 clock-to-output and 258 setup tables, clock arrival core_clk 201.0 ps, cfg_clk 200.2 ps
   views: TT against SS on 21129 table points: median 0.735, highest 0.817 at scan_out[0] early cell_fall (20.0, 184.32) (713.93 against 874.05)
   views: FF against SS on 21129 table points: median 0.582, highest 0.712 at scan_out[0] early cell_fall (0.0, 184.32) (618.35 against 868.27)
   views: build/views/txbf_shift.sdc stands alone, 796 port delays
   views: sign-off in build/signoff/txbf timed the same layout (build/flow/results/asap7/txbf/base_eco/6_final.def)
   views: corner side   ports  worst model slack            outputs against sign-off      inputs against sign-off
   views: SS reference registers against the mean: cfg_clk -0.9 ps, core_clk -2.2 ps; driver into the inputs 21.4 to 85.5 ps
   views: SS     setup    379     93.4 ps pc_tready        251, median  -5.0,  -12.9 to  +87.0 ps  106, median +22.7, up to  +66.2 ps (fb_tdata[34])
   views: SS     hold     379     76.2 ps csr_wdata[10]    251, median  -1.7,  -80.0 to  +10.7 ps  117, median +38.0, up to  +54.7 ps (fb_tdata[57])
   views: TT reference registers against the mean: cfg_clk +0.2 ps, core_clk -3.5 ps; driver into the inputs 13.8 to 54.6 ps
   views: TT     setup    379    222.0 ps pc_tready        251, median  -4.1,   -9.4 to  +80.0 ps  106, median +15.9, up to  +39.5 ps (fb_tdata[34])
   views: TT     hold     379     47.7 ps csr_wdata[10]    251, median  -0.6,  -76.1 to   +7.8 ps  117, median +27.6, up to  +39.1 ps (fb_tdata[57])
   views: FF reference registers against the mean: cfg_clk +0.4 ps, core_clk -3.8 ps; driver into the inputs 9.6 to 37.7 ps
   views: FF     setup    379    281.2 ps pc_tready        251, median  -2.3,   -6.5 to  +77.8 ps  106, median +10.6, up to  +23.0 ps (fb_tdata[34])
   views: FF     hold     379     31.3 ps csr_wdata[10]    251, median  +0.1,  -73.8 to   +5.5 ps  116, median +21.2, up to  +29.3 ps (fb_tdata[57])
   views: FAIL sign-off: SS pc_tuser[6] setup: model slack 400.0 ps, sign-off 312.9 ps
   views: FAIL sign-off: SS pc_tuser[6] hold: model slack 95.9 ps, sign-off 175.9 ps
   views: FAIL sign-off: TT pc_tuser[6] setup: model slack 450.3 ps, sign-off 370.3 ps
   views: FAIL sign-off: TT pc_tuser[6] hold: model slack 58.2 ps, sign-off 134.3 ps
   views: FAIL sign-off: 2 more
   views: 0 passed, 1 failed: 6 sign-off

The views were not rebuilt after the failure. A fix moves output386 to the pin in an ECO, which needs
another release run; until then an integrator should time pc_tuser[6] with the block's SPEF rather than
with its arcs in the Liberty models. The earlier views of 525853e, above, passed the same
check.

Views of release 1.0.1
----------------------

Release 1.0.1 (0d4dda3) places every port's one cell next to its pin (runs/closure.rst, run 15).
``make views`` in the clean checkout of 0d4dda3, after its release run, took 65 s and passed at every
corner:

.. code-block:: text

   views: reference core_clk u_opnd.w_im_q[1][1][18]$_DFFE_PP_/CLK, mean clock arrival 345.1 ps
   views: reference cfg_clk u_csr.done_seen$_DFF_P_/CLK, mean clock arrival 352.7 ps
   views: SS build/views/txbf_ss.lib reads back, 412 ports, 1004 clock-to-output and 258 setup tables, clock arrival core_clk 331.1 ps, cfg_clk 346.8 ps
   views: TT build/views/txbf_tt.lib reads back, 412 ports, 1004 clock-to-output and 258 setup tables, clock arrival core_clk 249.6 ps, cfg_clk 254.9 ps
   views: FF build/views/txbf_ff.lib reads back, 412 ports, 1004 clock-to-output and 258 setup tables, clock arrival core_clk 204.0 ps, cfg_clk 200.8 ps
   views: TT against SS on 20279 table points: median 0.737, highest 0.762 at scan_out[4] early cell_fall (20.0, 0.1603) (428.19 against 561.83)
   views: FF against SS on 20279 table points: median 0.587, highest 0.626 at pc_tuser[6] early cell_rise (20.0, 0.2608) (317.57 against 507.35)
   views: build/views/txbf_shift.sdc stands alone, 796 port delays
   views: sign-off in build/signoff/txbf timed the same layout (build/flow/results/asap7/txbf/base_eco/6_final.def)
   views: corner side   ports  worst model slack            outputs against sign-off      inputs against sign-off
   views: SS reference registers against the mean: cfg_clk +0.1 ps, core_clk +0.5 ps; driver into the inputs 21.4 to 33.0 ps
   views: SS     setup    379     93.4 ps pc_tready        251, median  -8.5,  -16.6 to  +12.9 ps  109, median +10.1, up to  +32.0 ps (fb_tlast)
   views: SS     hold     379     72.9 ps csr_awaddr[11]   251, median  +1.4,   -3.1 to  +13.8 ps  117, median +42.3, up to  +60.8 ps (fb_tdata[34])
   views: TT reference registers against the mean: cfg_clk +1.1 ps, core_clk -1.3 ps; driver into the inputs 13.8 to 21.9 ps
   views: TT     setup    379    222.8 ps pc_tready        251, median  -6.5,  -12.1 to  +11.3 ps  108, median  +9.3, up to  +25.5 ps (fb_tlast)
   views: TT     hold     379     46.9 ps csr_wdata[4]     251, median  +2.3,   -1.9 to  +11.3 ps  116, median +29.1, up to  +42.1 ps (fb_tdata[34])
   views: FF reference registers against the mean: cfg_clk +1.2 ps, core_clk -1.9 ps; driver into the inputs 9.6 to 16.1 ps
   views: FF     setup    379    287.3 ps pc_tready        251, median  -4.2,   -8.2 to  +11.7 ps  109, median  +7.3, up to  +20.9 ps (fb_tlast)
   views: FF     hold     379     30.1 ps csr_awaddr[11]   251, median  +2.5,   -1.2 to   +9.4 ps  116, median +21.9, up to  +31.3 ps (fb_tdata[34])
   views: 1 passed, 0 failed

pc_tuser[6], the port that failed on 1.0, passes like every other output, and the outputs' spread
against sign-off at SS fell from -80.0 to +87.0 ps to -16.6 to +13.8 ps. The inputs read
10 to 42 ps above sign-off on the median, as before, with fb_tdata[34] highest on hold; the check
bounds only that side, since sign-off lists one path a register. The driver into the inputs now takes
21.4 to 33.0 ps at SS, against up to 85.5 ps on 1.0, because the input buffers stand at their pins and
the port nets carry little wire.

================= =================================== ===========
File              Contents                            Size
================= =================================== ===========
txbf.gds          the flow's GDS with fill cells      202.9 MB
txbf.lef          abstract, 470.178 x 120.960 um      64,789 B
txbf.v            netlist without physical cells      22.3 MB
txbf_func.sdc     func constraints, written out       4,573 B
txbf_shift.sdc    shift constraints, written out      3,510 B
txbf_ss.lib       timing model at SS                  964,697 B
txbf_tt.lib       timing model at TT                  977,003 B
txbf_ff.lib       timing model at FF                  974,136 B
txbf_*.spef       extracted parasitics, each corner   210.0 MB each
================= =================================== ===========

Views of release 1.1
--------------------

The views of 1.1 were written in the clean checkout of the release run of cfbb8c0, after its ``make
signoff``, from the ECO's routed database and checked against sign-off's run of signoff/txbf_1.1.toml
(``make views-eco`` at that commit, 72 s with THREADS=4, into build/views_1.1). The make target of that
commit was later renamed: from 7429646 on, ``make views`` writes the views of 1.1 into build/views and
``make views-1.0.1`` those of 1.0.1. In the same checkout ``make views`` of cfbb8c0 wrote the views of
1.0.1 again from its database and passed too, with the same check lines as the 1.0.1 run above. The check
of 1.1::

   views: sign-off in build/signoff/txbf_1.1 timed the same layout (build/flow/results/asap7/txbf/base_1.1/6_final.def)
   views: corner side   ports  worst model slack            outputs against sign-off      inputs against sign-off
   views: SS reference registers against the mean: cfg_clk +0.1 ps, core_clk +0.5 ps; driver into the inputs 21.4 to 33.0 ps
   views: SS     setup    379     93.3 ps pc_tready        251, median  -6.8,  -15.7 to  +14.7 ps  109, median  +8.4, up to  +30.2 ps (fb_tlast)
   views: SS     hold     379     72.9 ps csr_awaddr[11]   251, median  +3.1,   -1.4 to  +16.4 ps  117, median +40.5, up to  +59.1 ps (fb_tdata[34])
   views: TT reference registers against the mean: cfg_clk +1.1 ps, core_clk -1.3 ps; driver into the inputs 13.8 to 21.9 ps
   views: TT     setup    379    222.7 ps pc_tready        251, median  -6.5,  -12.7 to  +11.3 ps  108, median  +9.3, up to  +25.5 ps (fb_tlast)
   views: TT     hold     379     46.9 ps csr_wdata[4]     251, median  +2.3,   -1.9 to  +10.5 ps  116, median +29.1, up to  +42.1 ps (fb_tdata[34])
   views: FF reference registers against the mean: cfg_clk +1.2 ps, core_clk -1.9 ps; driver into the inputs 9.6 to 16.1 ps
   views: FF     setup    379    287.1 ps pc_tready        251, median  -5.5,  -10.0 to  +10.2 ps  109, median  +8.7, up to  +22.4 ps (fb_tlast)
   views: FF     hold     379     30.1 ps csr_awaddr[11]   251, median  +1.1,   -2.7 to   +7.3 ps  116, median +22.8, up to  +32.7 ps (fb_tdata[34])
   views: 1 passed, 0 failed

Against 1.0.1 only the precoder's control outputs move. Their port timing, on sign-off's parasitics at
each corner, is in runs/eco_1.1.rst. The clock arrivals of the models (core_clk 331.1, 249.6 and 204.0
ps at SS, TT and FF, cfg_clk 346.8, 254.9 and 200.8 ps) equal those of 1.0.1, since the clock trees
did not change. The GDS is 202,960,860 bytes and the netlist 22,302,856, against 202,947,194 and
22,301,137 for 1.0.1 in the same run.

Release 1.3
-----------

The views of 1.3 were built with ``make views`` in the clean checkout of the release run of 1.3 (942d308,
with the fix of the view SDC name in 70427e2 pulled in, since the first try stopped on the name
txbf_func_1.3.sdc), from its routed database and against its sign-off run, with the SDC at 833 and
1,666 ps. Their check passed at SS, TT and FF:

.. code-block:: text

   views: SS build/views/txbf_ss.lib reads back, 412 ports, 1004 clock-to-output and 258 setup tables, clock arrival core_clk 333.9 ps, cfg_clk 361.5 ps
   views: TT build/views/txbf_tt.lib reads back, 412 ports, 1004 clock-to-output and 258 setup tables, clock arrival core_clk 251.3 ps, cfg_clk 265.8 ps
   views: FF build/views/txbf_ff.lib reads back, 412 ports, 1004 clock-to-output and 258 setup tables, clock arrival core_clk 205.2 ps, cfg_clk 209.7 ps
   views: TT against SS on 21844 table points: median 0.738, highest 0.768 at pc_tdata[181] early cell_fall (20.0, 0.221) (419.27 against 545.96)
   views: FF against SS on 21844 table points: median 0.588, highest 0.635 at pc_tdata[181] early cell_fall (20.0, 0.221) (346.67 against 545.96)
   views: build/views/txbf_shift.sdc stands alone, 796 port delays
   views: sign-off in build/signoff/txbf_1.3 timed the same layout (build/flow/results/asap7/txbf/release_1.3_eco/6_final.def)
   views: corner side   ports  worst model slack            outputs against sign-off      inputs against sign-off
   views: SS reference registers against the mean: cfg_clk -1.0 ps, core_clk -0.1 ps; driver into the inputs 21.4 to 32.9 ps
   views: SS     setup    379     45.3 ps pc_tready        251, median  -4.7,  -18.0 to  +18.3 ps  110, median  +7.3, up to  +32.0 ps (fb_tdata[63])
   views: SS     hold     379     62.1 ps csr_wdata[1]     251, median  +7.9,  -28.5 to  +22.2 ps  117, median +41.8, up to  +56.4 ps (fb_tdata[33])
   views: TT reference registers against the mean: cfg_clk -1.2 ps, core_clk -1.7 ps; driver into the inputs 13.8 to 21.8 ps
   views: TT     setup    379    143.2 ps pc_tready        251, median  -5.3,  -15.9 to  +13.7 ps  110, median  +8.6, up to  +27.5 ps (fb_tdata[63])
   views: TT     hold     379     43.3 ps csr_wdata[1]     251, median  +4.6,  -12.8 to  +14.1 ps  117, median +30.9, up to  +41.9 ps (fb_tdata[52])
   views: FF reference registers against the mean: cfg_clk -1.3 ps, core_clk -3.6 ps; driver into the inputs 9.6 to 16.0 ps
   views: FF     setup    379    195.7 ps pc_tready        251, median  -3.3,  -11.6 to  +14.6 ps  111, median  +6.6, up to  +23.4 ps (fb_tvalid)
   views: FF     hold     379     28.7 ps csr_wdata[1]     251, median  +4.3,  -13.4 to  +12.5 ps  117, median +22.6, up to  +31.3 ps (fb_tdata[52])
   views: 1 passed, 0 failed

The clock arrivals of the models (core_clk 333.9, 251.3 and 205.2 ps at SS, TT and FF, cfg_clk 361.5,
265.8 and 209.7 ps) differ from those of 1.2, since the trees were built again.

In the clean checkout of the release run of fee1b63 (all four releases; runs/signoff.rst), ``make views``
and ``make views-1.2`` ran again after ``make signoff`` (66 s for both) and passed their check at SS, TT
and FF. Every check line of the views of 1.3 equals one of those above, line for line.

Release 1.4
-----------

In the clean checkout of the release run of 45a749a, after pulling 5bda6eb, ``make views`` wrote the
views of 1.4 into build/views/ with the spare map (build/views/txbf_spares.tsv: 2,196 spare cells and
the 8 revision pairs) in 19 s, and its check passed at SS, TT and FF. Since 5bda6eb the reference
register of each clock comes from sign-off's timing of the layout, the register nearest the mean at all
three corners (scripts/view_reference.py). The one nearest the slow corner's mean, which the views of
1.3 still use, was u_stack.g_bank[0].data_q[79] behind a bank's RVT clock gate, and it lay 5.2 ps from
the mean at FF, over the check's bound of 5 ps, so the first ``make views`` of that checkout failed.
The check's lines::

   views: reference core_clk u_stack.g_bank[0].data_q[79]$_DFF_P_/CLK, mean clock arrival 339.2 ps
   views: reference cfg_clk u_csr.irq_enable_q[1]$_DFFE_PP_/CLK, mean clock arrival 360.2 ps
   views: TT against SS on 20088 table points: median 0.737, highest 0.767 at pc_tuser[9] early cell_fall (20.0, 0.2848) (394.66 against 514.24)
   views: FF against SS on 20088 table points: median 0.586, highest 0.634 at pc_tuser[9] early cell_fall (20.0, 0.2848) (325.97 against 514.24)
   views: build/views/txbf_shift.sdc stands alone, 796 port delays
   views: sign-off in build/signoff/txbf_1.4 timed the same layout (build/flow/results/asap7/txbf/release_1.4_eco/6_final.def)
   views: corner side   ports  worst model slack            outputs against sign-off      inputs against sign-off
   views: SS reference registers against the mean: cfg_clk +0.4 ps, core_clk +0.0 ps; driver into the inputs 21.4 to 33.0 ps
   views: SS     setup    379     49.3 ps pc_tready        251, median  -9.0,  -20.6 to  +20.2 ps  108, median  +5.8, up to  +29.6 ps (fb_tdata[62])
   views: SS     hold     379     62.1 ps csr_wdata[5]     251, median  +2.7,  -13.9 to  +21.2 ps  118, median +43.3, up to  +66.6 ps (fb_tdata[51])
   views: TT reference registers against the mean: cfg_clk +0.0 ps, core_clk +0.1 ps; driver into the inputs 13.8 to 21.9 ps
   views: TT     setup    379    153.1 ps pc_tready        251, median  -6.6,  -13.9 to  +14.3 ps  109, median  +6.1, up to  +24.0 ps (fb_tdata[62])
   views: TT     hold     379     40.1 ps csr_wdata[5]     251, median  +3.0,   -6.5 to  +14.5 ps  118, median +29.7, up to  +46.0 ps (fb_tdata[51])
   views: FF reference registers against the mean: cfg_clk -0.2 ps, core_clk -0.1 ps; driver into the inputs 9.6 to 16.1 ps
   views: FF     setup    379    204.9 ps pc_tready        251, median  -5.4,  -10.4 to  +10.9 ps  109, median  +5.4, up to  +20.4 ps (fb_tdata[62])
   views: FF     hold     379     27.3 ps csr_wdata[5]     251, median  +2.2,   -6.5 to  +10.2 ps  118, median +22.7, up to  +35.2 ps (fb_tdata[51])
   views: 1 passed, 0 failed

``make views-1.3`` in the same checkout passed its check at SS, TT and FF as well. For the views of
1.2 the same checkout ran sign-off's slack check of signoff/txbf_1.2.toml on the routed 1.2 database that
make signoff had built (``--only slack -j 4``: setup +21.9 ps and hold +1.9 ps, as in its release run),
and ``make views-1.2`` then passed its check at SS, TT and FF, its reference registers 3.3 ps from the
mean at most. The views of 1.1 and 1.0.1 were not built in that checkout; see below.

Views of 1.1 and 1.0.1 built again
----------------------------------

On 2026-12-25 the layouts of 1.0.1 and 1.1 were built again on main at 11211d8 (``make eco-idle
THREADS=8 SIGNOFF_JOBS=4``: synthesis, layout and routed ECO of 1.0.1, sign-off's parasitics of it, and
the ECO of 1.1, 18 minutes), and sign-off's slack check ran on each (``signoff run signoff/txbf.toml
--only slack --out build/signoff/txbf -j 4`` and the same for signoff/txbf_1.1.toml into
build/signoff/txbf_1.1). Both gave setup +27.8 ps and hold +8.6 ps, the figures of their release runs in
runs/signoff.csv to the last digit. The check of 1.1 first stopped because the patched copy of 1.1
(build/eco/1.1/design.json, which its configuration names) did not exist; ``make eco-copy`` made it, and
the check then passed. ``make views-1.0.1`` (50 s with THREADS=4) and ``make views-1.1`` then passed their
check at SS, TT and FF. Each check line of 1.0.1 equals the line of its release record above, with
build/views_1.0.1 in place of build/views, and each of the twelve sign-off lines of 1.1 equals one of the
record above. The models of 1.1 compare 20,189 table points between corners, those of 1.0.1 20,279; the
cause of the difference was not followed.


Release 1.4.1
-------------

``make views`` (now the views of 1.4.1) ran in the checkout of the release run of 640ad9f, after it,
against that run's sign-off (build/signoff/txbf_1.4.1), and passed its check at SS, TT and FF with the
reference registers taken from sign-off's timing. The shift SDC of the views stands alone with 796
port delays and leaves scan_en free, as the project's shift SDC now does. The spare map lists 2,322
spare cells and the 8 revision pairs.

::

  views: SS     setup    379     54.1 ps pc_tready        251, median  -6.9,  -18.3 to  +17.8 ps  108, median +11.5, up to  +27.4 ps (fb_tlast)
  views: SS     hold     379     55.2 ps csr_wdata[1]     251, median  +4.6,   -4.9 to  +20.7 ps  119, median +45.6, up to  +52.1 ps (fb_tdata[63])
  views: FF     hold     379     27.9 ps csr_wdata[1]     251, median  +2.7,   -5.3 to   +8.7 ps  119, median +24.4, up to  +28.2 ps (fb_tdata[63])
  views: 1 passed, 0 failed

The views of 1.4 are now written by ``make views-1.4`` into build/views_1.4/; they were not built again
in this checkout.
