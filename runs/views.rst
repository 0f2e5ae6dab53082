Hand-off views
==============

``make views`` writes the block's integration views from the routed database (``VIEWS_ODB``, by default
the flow's 6_final.odb) into build/views/. The first run on a routed database gave these files:

==================== ================================================================== ============
File                 Contents                                                           Size
==================== ================================================================== ============
txbf.lef             abstract, every occupied layer blocked over the die, pins kept     63,873 B
txbf.v               netlist without taps, fill and decaps                              22.2 MB
txbf.sdc             func constraints as read on the layout, written out in full        163,716 B
txbf_ss.lib          timing model at SS                                                 1,035,903 B
txbf_tt.lib          timing model at TT                                                 1,062,221 B
txbf_ff.lib          timing model at FF                                                 1,055,367 B
txbf_{ss,tt,ff}.spef extracted parasitics, one file per corner                          209.9 MB each
==================== ================================================================== ============

The database was the 6_final.odb that the flow wrote at 08:31 UTC on 23 December (md5
2a96f1ae3b1eaa3d315805cdd4c853b4), from the flow scripts between commits f9681d5 and beed932. The views
were written at commit a7daa33 with ``THREADS=2`` in 72 s, of which each corner's extraction took 8 to
9 s. No session used more than about 1 GB.

How they are written
--------------------

Each corner gets a layout session of its own, with only that corner's cell libraries loaded. It extracts
the routed metal with the platform's rules, writes the SPEF, reads it back, reads the constraints and
writes the timing model. The platform has one extraction model, so the three SPEF files hold the same
parasitics and differ only in the numbering of coupling nodes. The SRAM has a typical model only, which
all three corners read.

The timing models are written from the func SDC without its ``set_driving_cell`` lines. The Makefile
derives that file into the build folder at every run and stops if a driver line is left. A fourth
session writes the abstract, the netlist and the SDC. It reads the slow corner's SPEF before the func SDC,
since behind a tree the port delays are set from the registers' clock arrivals, as sign-off reads them.
The written SDC therefore times each port from a named reference register and needs no helper script.

Check of the models
-------------------

``scripts/check_views.py`` runs at the end of the target. It reads each Liberty file back in OpenSTA and
then compares every clock-to-output table of TT and FF with SS at the SS table's points. Every point must
lie at least 5% below SS. The routed views pass:

.. code-block:: text

   views: TT against SS on 23574 table points: median 0.733, highest 0.837 at scan_out[7] early cell_fall (20.0, 184.32) (676.03 against 807.52)
   views: FF against SS on 23574 table points: median 0.579, highest 0.745 at scan_out[7] early cell_fall (0.0, 184.32) (597.22 against 801.74)
   views: 1 passed, 0 failed

A fast model that has taken the slow corner's clock-to-output is what the check is for, because it hides
hold misses at the top. The layout tool's own writer did not show that fault. With all three corners in
one session and each named, it wrote the same files as the three single-corner sessions. OpenROAD did
show it. Loaded with the three corners, the routed DEF and the SS SPEF, its fast model came out at 0.975
of SS on the median point and above SS on some arcs:

.. code-block:: text

   views: FF against SS on 3514 table points: median 0.975, highest 1.045 at csr_rdata[31] late cell_rise (1.44,) (230.87 against 220.99)
   views: 0 passed, 1 failed: 4886 table points not 5% below SS

The margin is needed because such a model is not always above SS. On a placed database with our own
trial tree, OpenROAD's fast model stayed just below SS (0.986 on the median point, 0.999 at most), and a
plain rule of FF below SS passed it. Right models came no closer than 0.91 of SS at TT and 0.85 at FF.

============================================== ========== ============ ========= ========= ======
Database and session                           Clocks     Parasitics   TT to SS  FF to SS  Check
============================================== ========== ============ ========= ========= ======
3_4_place_resized, one corner a session        ideal      placement    0.905     0.849     passed
same with our trial tree, one a session        propagated placement    0.848     0.759     passed
same, three corners in one OpenROAD session    propagated placement    0.999     0.999     failed
3_place, one corner a session                  ideal      placement    0.886     0.818     passed
4_cts, one corner a session                    propagated placement    0.878     0.808     passed
6_final, one corner a session                  propagated extracted    0.837     0.745     passed
6_final, three corners in one OpenROAD session propagated extracted    1.029     1.045     failed
============================================== ========== ============ ========= ========= ======

The ratios are the highest over all table points. The trial tree and the OpenROAD sessions were scripts
in the build folder only and are not part of the flow. The check also failed, as it must, on a cut-off
Liberty file, a missing file and a missing OpenSTA.

Not checked
-----------

The layout tool's models came out the same with and without ``set_driving_cell`` (with the trial tree), and
with and without the 5% derates (on the routed database). The models therefore carry no OCV derate, and
the top's own derates apply once. Whether the SRAM's own 10% derate reaches the models was not checked,
and every arc through the banks rests on the typical SRAM model, so the SS and FF figures for those arcs
are estimates. The abstract has not been placed in a top, and sign-off has not read these views. The GDS
is written by the flow (6_final.gds), not by this target. The written SDC and the netlist were read back
together in OpenSTA with the SS SPEF, without errors.
