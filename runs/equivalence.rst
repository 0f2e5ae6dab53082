Equivalence of the placed netlist
=================================

``make equiv`` checks that the placed netlist, with its scan chains stitched, matches the RTL. During the check scan_en is held at 0 and the scan outputs are
taken off both sides. The claim is made from any power-up state, with no reset named, and the registers are
free rather than paired one to one. The check passes only when the equivalence checker exits with 0, and an
undecided result counts as a failure. The job is described in the Tools notes, section Equivalence.

``make equiv-synth`` runs the same job on the synthesized netlist. ``make equiv-selftest`` changes
the gate in front of csr_awready in a copy of the placed netlist from AND to OR. That target passes only if
the checker reports the difference (exit 1).

Why the check did not conclude
------------------------------

The earlier record took the undecided list, which began with csr_awready, csr_wready and csr_irq, as a sign
of a problem in the register block's write-ready logic. That list is in name order, though, and in the
first run below it covered 102,412 points, which is the whole design. The real cause is the 36 data points
of ``s2_angle`` in the reconstructor lanes (``u_recon.g_lane[*].s2_angle``). There the checker found the
two sides apart, and the leaves of each of these points include an open net of the reference:

.. code-block:: text

   diagnosis: points that differ, with registers paired by name or behaviour (36): _18868_[0]:data ...
   diagnosis: suspect: u_recon.g_lane[0].s2_angle[0]$_DFF_P_ (DFFHQNx1_ASAP7_75t_SL) net at its data
   Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found

The open net is an x in the reference. It comes from ``phi[s1_index]`` and ``psi[s1_index]`` in
txbf_recon.sv (line 627), which read a 22-entry buffer with a 5-bit index, and synthesis warns about this
read (SV-276). The index passes 21 only in slots that do not use the angle, but ``s1_index`` has no reset,
so such a read is part of the state space. The job asked for ``golden_x: free``, which means the netlist has
to match every value that the x could take. Synthesis picked one value, so those 36 registers have no
partner, and without them the checker found no register relation anywhere. The reference's findings also
list the undriven lower triangle of ``u_tri.re_q`` and ``u_tri.im_q`` (128 words). No index reaches it,
and it was never among the failing points.

``golden_x: dont_care`` lets the netlist take any value where the RTL holds an x. This is the reading that
the reference writer asks for when its findings name x or undriven nets. It is the only key the proof
needs. Naming the resets, comparing the clock gates as enables (as the hints file suggests) and giving the
synthesis hints all turned out to be optional.

Runs
----

All runs used 3 threads. The RTL is the synthesis copy of commit bf49561, and every netlist comes from
the synthesis of that RTL (102,493 cells, 2,227 inferred clock gates), rerun with its hints folder.
Times are the checker's wall-clock times.

=================== ========= ======== ========= ====== ============ =========================
Netlist             golden_x  resets   gates as  hints  Verdict      Time
                                       enables
=================== ========= ======== ========= ====== ============ =========================
synthesized         free      none     yes       yes    inconclusive 1,345 s (budget 1,800 s)
synthesized         free      both     yes       yes    inconclusive 894 s (its budget)
synthesized         dont_care both     yes       yes    equivalent   67 s
synthesized         dont_care none     yes       yes    equivalent   66 s
synthesized         dont_care both     no        yes    equivalent   70 s
synthesized         dont_care both     yes       no     equivalent   83 s
synthesized         dont_care none     no        yes    equivalent   69 s (``make equiv-synth``)
placed, 08:29       dont_care both     yes       yes    equivalent   71 s
placed, 09:19       dont_care none     no        yes    equivalent   72 s (``make equiv``)
=================== ========= ======== ========= ====== ============ =========================

The placed databases are two builds of 3_place.odb from the same netlist, with md5 4002894c (08:29 UTC)
and e92e616a (09:19 UTC). Each holds 24,656 scan flops, the lockup latch and the 2,314 clock gates.
``make equiv`` took 74 s in total, including the reference, the netlist write and the copy, and used
3.5 GB at its peak. The job's budget is 1,200 s, which leaves room in a CI run that aims at 20 minutes.

Self-test
---------

On both placed databases the changed copy was found different at the output it feeds:

.. code-block:: text

   changed _16671_ from AND2x2_ASAP7_75t_L to OR2x2_ASAP7_75t_L, in front of csr_awready
   Found difference for PO: csr_awready (index 0)
   diagnosis: suspect: _16671_ (OR2x2_ASAP7_75t_L) net net172
   Verdict: NOT-EQUIVALENT (exit 1)

This took 336 s on the 08:29 database and 202 s on the 09:19 database. The witness on the 09:19 database
is two frames long.

Open points
-----------

The pass rests on ``golden_x: dont_care`` and ``control_rule: off``, so glitches and clock crossings are
not judged here. A buffer of 32 entries, or a masked index, in the reconstructor's angle read would remove
the x, and the job could then ask for ``golden_x: free``. The routed netlist has not been checked, and the
check is not yet one of the CI steps.
