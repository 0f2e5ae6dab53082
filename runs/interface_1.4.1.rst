Interface checks of release 1.4.1
=================================

Two statements of the txbf interface did not say what the RTL of 1.4.1 does: the fb_tready row for a
stopped sounding, and the precoder beats after an abort. We simulated both cases on the RTL of 1.4.1
(the patched copy that ``make copy-1.4.1`` writes) in Verilator at LANES 3 and 5, with a scratch
testbench kept outside the repository, and changed the documents to match. The block was right in both
cases, so neither the RTL nor the bench changed.

Below, S is the core_clk edge at which the ingest enters its stopped state. For an abort S comes two
edges after the one at which the write response appears, in every run.

fb_tready after a stop
----------------------

fb_tready is a register, ``ready_q``, that stays low while ``last_pending`` is set. That flag is set by
a beat with fb_tlast taken while the block collects reports, including one taken at edge S itself, and
cleared only at the first edge in the stopped state. A stop that meets a report being closed therefore
opens fb_tready one cycle later than a stop without one. The block only discards beats in this
state, so the extra cycle costs the MAC nothing.

======================================================== ====== =========================
Case                                                     Runs   fb_tready driven high at
======================================================== ====== =========================
abort in compute, or inside a report (no fb_tlast taken) 5      edge S + 1
abort 0 to 7 cycles after the last report's fb_tlast     40     edge S + 2
error 1 on a header, fb_tlast on the next beat           4      edge S + 2
======================================================== ====== =========================

The same counts came out at LANES 3 and 5. The abort runs used one to four stations of 1 to 4 groups,
with the stop 6 to 14 cycles after the fb_tlast. Lines from the log at LANES 3::

  A n=3 g=4 d=2 T=5334 R=5340 S=5342 S-R=2 S-T=8 pending_before_S=1 ready[S-2..S+4]=0000111 rise=S+2
  B stations=2 T=138 tlast=139 S=139 S-T=1 STATUS=00000010 pending_before_S=0 ready[S-2..S+4]=1100111 rise=S+2
  Q state_before=4 R=1032 S=1034 S-R=2 pending_before_S=0 ready[S-2..S+4]=0001111 rise=S+1

The row in the fb_tready table now says "high from one cycle after the stop takes effect, or from two
when a report whose fb_tlast has been taken is still being closed".

Precoder beats after an abort
-----------------------------

After an abort the output stage starts no column of a new group, but the four-entry buffer and the
columns in flight can already hold the first beats of the next group, and the stage then finishes that
group. With pc_tready held low from a beat of group 2 for about 900 cycles before and 900 after the
abort, then held high, the stream went on as below (LANES 3; LANES 5 gave the same beats).

======================== ===================================================================
Stations x Nc (K)        Beats after the stall, in order (group/stream, L for pc_tlast)
======================== ===================================================================
1 x 4 (4)                2/1 2/2 2/3L 3/0, then 3/1 3/2 3/3L
2 x 4 (8)                2/1 2/2 2/3 2/4, then 2/5 2/6 2/7L
1 x 3 (3)                2/1 2/2L 3/0 3/1, then 3/2L
1 x 2 (2)                2/1L 3/0 3/1L 4/0, then 4/1L
1 x 1 (1)                3/0L 4/0L 5/0L 6/0L
======================== ===================================================================

The first four beats in each row were held in the buffer at the abort. With K of one or two they hold
whole groups. busy fell after the last beat of each row. The sentence in Registers now says that the
held beats, up to four, can begin the next group or hold whole groups when K is one or two, and that
the stream then finishes the last group begun.

Not checked: the weights of these beats against the model (the scratch testbench logs group, stream and
pc_tlast only), and no committed test covers either case.
