Global-route overflow of release 1.1 by layer and place
=======================================================

Release 1.1 routes on the layout of release 1.0.1 (run 15), whose global route hands detailed routing
85 tracks of overflow on 85 gcell edges. The routed ECO of 1.1 routes its 28 nets incrementally and adds
none. Release 1.2 aims at zero, so this record finds where the 85 tracks lie, by layer and by region of
the floorplan, before any layout work. The figures come from the base run of the release build (a clean
checkout of cfbb8c0 after ``make signoff``), read only. Nothing was routed again.

How the 85 tracks arise
-----------------------

The global-route step first routes every net and then repairs the design on the routed estimate, with
an incremental route after each repair. The final congestion report of the first pass in its log
(5_1_grt.log) is all horizontal and mostly M2, as in run 12. The last row counts every layer.

===== ========= ========= ======= ========
Layer Resource  Demand    Usage   Overflow
===== ========= ========= ======= ========
M2    1,226,681 248,369   20.25%  109
M4    1,343,786 539,879   40.18%  27
M6    1,267,440 483,074   38.11%  3
all   7,713,046 2,136,591 27.70%  139
===== ========= ========= ======= ========

Design repair then inserts 42 buffers, and its incremental route leaves 272 edges over. Timing repair
inserts 700 buffers and 3,163 hold buffers, and the incremental route after it leaves 85 edges over by
one track each. Power recovery changes nothing, so these 85 reach detailed routing. The router's
congestion report of that last route (congestion_post_recover_power.rpt) places each edge but gives no
layer. The global-route database (5_1_grt.odb) keeps the router's grid, with the adjusted capacity and
the usage of every layer in every gcell of 0.57 um. scripts/gcell_usage.tcl reads it in the layout tool
and lists each gcell whose usage is over its capacity. They add up to the same 85 tracks.

By layer and region
-------------------

scripts/overflow_regions.py bins the gcells from west to east against the banks (their boxes from the
database) and the slices (their sites in flow/slice_sites.tsv, each column 1.458 um wide), and counts
those inside the slice rows (y = 37.26 to 80.46 um).

============= ============== == == == == == == ===== =============
Region        x um           M2 M3 M4 M5 M6 M7 Total In slice rows
============= ============== == == == == == == ===== =============
channel B2/B3 78.3 to 92.3               1     1     0
B3            92.3 to 109.0              1     1     1
slice tri     154.8 to 287.4 6  16 8  10 27 11 78    73
slice lane01  301.2 to 325.9             5     5     5
total                        6  16 8  10 34 11 85    79
============= ============== == == == == == == ===== =============

The triangular array holds 78 of the 85 tracks, 73 of them in its slice rows. All 37 tracks on the
vertical layers (M3, M5, M7) lie in one patch, x = 207.5 to 230.3 um and y = 35.9 to 57.0 um. That is
the middle of the array and its lowest bands, where bits 0 to 17 of every word are packed (First full pass to GDS,
section Slice bands at global route). The horizontal tracks on M6 stand in single gcell columns in the array's west half, for example
eight at x = 175.0 um between y = 33.6 and 59.9 um, and five more at x = 304.4 um in lane 1 (slice lane01). Only two
tracks cross bank B3 on M6: one in the last gcell column of the bank (x = 108.3 um, y = 69.5 um), and one
at the bank's west edge (x = 91.8 um, y = 21.1 um). Compared with the first pass, the repair moved
the overflow off M2 (109 to 6) and onto M6 and the vertical layers in the array.

.. image:: overflow_1.1.png
   :alt: Overflowed gcell edges by layer over the banks and slices of the strip

Earlier attempts
----------------

The first routed run (run 9) overflowed 2,566 tracks with the platform's 25% reserve. A 10% reserve on
M2, M4 and M6 brought it to 98 (run 10), and 78 remained in runs 12 and 14. The slice sites shared by
bit with slanted columns cut it to 6 (run 13), but broke the clock tree's slew limit and tripled its skew,
and taking the M6 reserve off over the banks gave 198. Neither was taken (First full pass to GDS, sections Routing
and Slice bands at global route). Run 15 then reached 85 with its port buffers at their pins (Closure
of the second pass).

Commands
--------

From the repository, with build/ standing for the release run's build folder (/var/cache/rel4/build)
and LAYOUT_TOOL for the layout tool that tools/README.rst names:

.. code-block:: sh

   GRT_ODB=build/flow/results/asap7/txbf/base/5_1_grt.odb GCELL_USAGE=overflow.tsv \
     $LAYOUT_TOOL -no_splash -exit scripts/gcell_usage.tcl
   python3 scripts/overflow_regions.py overflow.tsv --slices flow/slice_sites.tsv --svg overflow.svg
   magick overflow.svg runs/overflow_1.1.png

scripts/overflow_regions.py printed the table and drew the map.

Not checked
-----------

Global routing was not run again, so the first pass and the route after design repair are known by
direction and total only. Which nets the 85 edges carry is in the router's report but was not sorted by
unit. Detailed routing clears these edges with no violation in every release so far, and no run of it was
made here.
