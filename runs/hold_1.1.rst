Hold buffers of release 1.1
===========================

Of the 129,501 standard cells of the routed 1.1 database, 13,748 are hold buffers (instances named
``hold``). This record sorts them by the path that each one repairs, the stage that put it in and the
corner that asked for it, so that release 1.2 can remove their causes rather than the buffers.

We read the release run of cfbb8c0 (run 16 of the runs table) and wrote nothing into it. The
commands, run from this repository with ``RELEASE_BUILD`` naming that run's build folder, were::

   make hold-report ANALYSIS_BUILD=$RELEASE_BUILD

The target lists the hold buffers of base/3_place.odb, base/4_cts.odb, base/5_1_grt.odb,
base_eco/6_final.odb and base_1.1/6_final.odb (scripts/hold_names.tcl). It then times the 1.1
database as the flow's repair sees it (scripts/hold_classes.tcl): the flow's libraries at SS, TT and
FF, constraints/txbf_flow.sdc (func with scan_en free, 8 ps of hold uncertainty within a clock and
28 ps between the clocks), and the flow's own extraction. scripts/hold_classes.py makes the tables
below from that report, with the 10 ps HOLD_SLACK_MARGIN of flow/config.mk. The run took under a
minute with 4 threads.

Method
------

Each buffer is followed down its chain to the pins that it drives. These 10,686 chain ends are
mostly register data pins. A few are gate inputs, whose worst path through the pin stands for them.
For every end and corner the script takes the worst hold path, sums the delay of the hold buffers on
it (input to output of each) and subtracts that sum from the slack. The result is the slack that the
path would have without its buffers. The corner with the least such slack is the one that forced the
chain, if it falls below the 10 ps margin. The class of an end comes from its worst path at FF.

The estimate keeps the wire of the chain and leaves out the load that a buffer takes off its
driver, and it judges the routed database, not the placement or tree that the repair of each stage
saw. The clock arrivals are read at FF only, where the worst hold paths lie.

By class and stage
------------------

============================ ====== ======= ======= ===== ===== ==== ========== =========== =========
Class                        Ends   Buffers Per end CTS   GRT   ECO  w/o buffer w/o below 0 Skew (ps)
============================ ====== ======= ======= ===== ===== ==== ========== =========== =========
scan shift hop               8,180  10,475  1.30    7,329 2,427 719  +7.0       1,573       +31.6
bank input                   956    1,237   1.30    1,211 13    10   +4.2       162         +6.7
core_clk to core_clk         1,252  1,305   1.15    557   556   192  +12.3      60          +31.1
port                         197    327     2.45    251   64    12   -18.1      129         +24.5
cfg_clk to core_clk          61     205     3.36    180   25    0    +6.7       18          +30.3
core_clk to cfg_clk          36     67      1.86    19    19    29   +1.8       14          +21.4
cfg_clk to cfg_clk           4      10      2.50    10    0     0    +55.7      0           +26.1
chains of several classes            122             32    59    31
total                        10,686 13,748          9,589 3,163 993
============================ ====== ======= ======= ===== ===== ==== ========== =========== =========

The three buffers placed before the tree feed bank inputs, and base_1.1 adds none. "w/o buffer" is
the median of the least slack over the corners without the buffers' delay, and "w/o below 0" counts
the ends that would miss hold outright. Skew is the median of the capture register's clock arrival
less the launch register's at FF, before the clock reconvergence pessimism that the check gives back
(a median of 18.3 ps for the scan hops and 21.0 ps for the bank inputs, none between the two clocks).
The core_clk to core_clk row adds up these launching units:

=============== ====== ======= =============== ====== =======
Launching unit  Ends   Buffers Launching unit  Ends   Buffers
=============== ====== ======= =============== ====== =======
u_recon         921    963     u_seq           35     35
u_ingest        114    109     u_opnd          30     35
u_out           85     95      g_lane          22     20
u_coef          41     42      u_tri, u_stack  4      6
=============== ====== ======= =============== ====== =======

By corner
---------

========================= ======= ======= ======= ===================
Class                     SS      TT      FF      meets without
========================= ======= ======= ======= ===================
scan shift hop            40      109     6,179   1,852
bank input                0       0       875     81
core_clk to core_clk      0       0       385     867
port                      103     8       35      51
cfg_clk to core_clk       0       0       38      23
core_clk to cfg_clk       0       2       23      11
cfg_clk to cfg_clk        0       0       0       4
========================= ======= ======= ======= ===================

Every end is timed in the flow's one mode. The last column counts ends whose slack without the
buffers still meets the 10 ps margin at every corner on the routed database. Their buffers were put
in against the placement or global-route parasitics of their stage.

Causes
------

Scan shift hops hold three quarters of the buffers. Every one of the 8,180 repaired hops joins two
flops on different clock leaf nets, and none joins flops on the same leaf. The chains are stitched by
location after global placement, so a hop often runs between the subtrees of two clock gates. The
capture flop then sees its clock a median 31.6 ps after the launch flop, and about 13 ps later once the
pessimism is given back, while the SI pin is fed straight from the neighbour's QN. Without the buffers the median
hop keeps +7.0 ps at FF, so most of them sit between 0 and the 10 ps margin. Only 1,573 would miss
hold outright. Stitching each chain in clock-leaf order, or taking the hop from a flop on the same
leaf, removes this cause.

The bank inputs are the second class. The SRAM model asks for a flat 50 ps of hold on every input,
and its clock pin arrives about as early as the bank registers' clocks, so every write-data bit of
every bank needs a buffer at FF.

Port paths need the longest chains after the crossings (2.45 per end). They are fb_tdata into
u_ingest.g_queue (54 ends), u_out.skid_data_q out to pc_tdata (48), and the CSR inputs into u_csr (91). Their minimum delays of 0 count from the mean clock arrival, so a register
whose clock arrives later than the mean fails, and 103 of them fail at SS, where the tree is slowest.

The crossings have the deepest chains (3.36 buffers per cfg_clk to core_clk end). Here the capture
tree arrives a median 30 ps later than the launch tree, and the check adds the 28 ps of uncertainty
between the clocks with no pessimism given back. No cfg_clk register dominates. The worst,
u_csr.sizes_q[3], launches into 3 repaired core_clk ends, and five others into 2 each.

Within core_clk, u_recon holds 921 of the 1,252 ends. Most of them meet the margin without their
buffers on the routed database (617 of 921), so they were placed against the parasitics of their
stage.

Note that 1,840 of the hold buffers are HB1xp67, HB2xp67 and HB3xp67 of the RVT library, which
flow/config.mk lists as dont-use: 824 after the tree, 20 after global routing, all 993 of the routed
ECO and the 3 of placement. The rest are BUFx2 and BUFx4 of the LVT library.

Not checked
-----------

The slack without buffers is an estimate on the routed database, as described above. Nobody timed a
database with the buffers removed. The classes come from the worst path at FF, and a chain that
serves ends of several classes (122 buffers) is counted apart. The mode of sign-off's shift timing
was not read for these ends, because the flow repairs in its own mode only. Why the repair takes the
dont-use hold cells was not looked into.
