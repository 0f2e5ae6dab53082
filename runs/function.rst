Bench, coverage and mutants
===========================

The bench (tb/txbf_tb.sv) has twelve runs and compares every precoder beat bit for bit with the cases that
the model writes. ``signoff run signoff/txbf.toml --only lock,design,bench,coverage,mutants``:

============= ======================================================= ==================
Check         Result                                                  Run
============= ======================================================= ==================
bench         12 of 12 runs pass, 16 to 19 s of simulation             1cea39c, 80ff560
coverage      lines 99.2%, branches 98.4% (limit 90%)                  1cea39c
mutants       28 of 30 caught, 17 of 20 in control logic               10f4f7c
============= ======================================================= ==================

The workload run at three lanes prints lanes 3, group_cycles 858.3, sounding_cycles 110,596 and
sounding_total_cycles 126,520.

The first mutant run failed before it drew a mutant: with no mutant on, every run failed on the design as
Yosys reads it (workload, group 0 stream 0: weight 0 I 738 Q 32 against the model's I 45 Q -858, and stream
1 all zero). Each module read by Yosys was swapped alone into the Verilator build, and only txbf_ingest
failed. Its SNR mantissas were written through a part-select at a variable offset
(``scale_m[20*field_column +: 20] <= mantissa``). Yosys reads it correctly, but writes it back as a select
at a negative offset that Verilator evaluates as zero, so only column 0 was ever loaded. The write now goes
through fixed slices in a loop (ec67852), the whole Yosys-read design passes all twelve runs, and the
mutant run draws and judges its mutants.

From a random start state (``+verilator+rand+reset+2``) the RTL assertions fired at time 0, since they were
gated by the registered reset, which is itself random before the first edge. They are now gated by the
core reset port as well (80ff560), and all 48 runs (twelve runs, seeds 1 to 4) pass from random starts.

Mutant survivors
----------------

The run of the CI entry (68b23d8) left seven survivors. We ran the check again on bf49561 (``signoff run
signoff/txbf.toml --only lock,design,bench,mutants -j 2``, 17 minutes): 28 of 30 caught and 17 of 20 in
control logic. Three of the seven are caught now by checks that came after 68b23d8, the STATUS check after a
sounding ends (17919da) and the core resets swept across a group (af31cf2). Four survive with one new draw.

==== ============================================== ===================== ========== ========================
No.  Mutant                                         Place                 68b23d8    bf49561
==== ============================================== ===================== ========== ========================
7    constant bit of ``s3_valid_q <= 1'b0``         txbf_coef.sv:138      survived   caught, numerics
22   qr_start stuck at 0 for pair_done_valid_q      txbf_seq.sv:581       survived   caught, reset_core
95   write enable of x_im_q inverted                txbf_opnd.sv:456      survived   caught, reset_core
15   row_n_q of row 6 set to 2 by qr_start          txbf_seq.sv:610       not drawn  survived, equivalent
18   ``state != L_IDLE || s1_valid || s2_valid``    txbf_recon.sv:878     survived   survived, equivalent
     stuck at 0
93   entry 1 of skid_last_q shifts during reset     txbf_out.sv:337       survived   survived, see below
94   ``column < k_streams`` stuck at 1 (lane 2)     txbf_opnd.sv:421      survived   survived, equivalent
97   ``!m2_scale`` stuck at 1 (lane 0, row 0)       txbf_recon.sv:830     survived   survived, equivalent
==== ============================================== ===================== ========== ========================

The places are those of the mutant report. Where the report names a constant or a term, the mutated.v of
the run shows what Yosys changed. A copy of the RTL with the same change, built without assertions and run
from an all-ones start like the check, passes all twelve runs for each of the five. None of them changes a
beat or a register read, for these reasons.

- 15: the mutated.v of the run changes the write under qr_start, not the reset (which has its own write
  of zero). row_n_q of a row is loaded with top_n(j) by each rotation before the row enters ROW_PAIR, and is read
  only in that state (pair_ready and the pair pick that copies it into c_n_q). Its value after reset or
  qr_start, where the mutant acts, is never read.
- 18: lane_busy feeds only the reconstructor's busy, which is read in two places. The scaling pass ends on
  pipe_busy, but a pass starts only with every lane idle and no group is handed over until it ends, so
  state, s1_valid and s2_valid are idle throughout. The ingest reads recon_busy in S_STOP once stop_wait
  has counted seven cycles after recon_stop, which returns every lane to L_IDLE and clears s1_valid and
  s2_valid in the next cycle, and no angle follows the stop. In S_COMPUTE every scaling pass has ended.
- 93: while the output stage is reset, entry 1 takes entry 2's old value instead of zero. A core reset
  lasts at least eight cycles, so entry 2 is zero after the first and entry 1 after the second. The
  one-cycle clear at the end of a sounding leaves the old value in entry 1. A beat is always written into
  the entry that holds it, so no beat changes. Only pc_tlast while pc_tvalid is low can differ, which the
  interface leaves open and which the RTL itself leaves at old values under back-pressure (263 idle cycles
  with pc_tlast high in the stress run). No check may require a value there, so it stays a survivor.
- 94: lane 2 also writes back and counts saturation for the solve steps of a column at or above K
  (columns 2, 5 and 8). Every forward step of such a column has the column above j, so its operand and
  its result are zero. Every later step of the column reads only those zeros, and the preload is off for
  columns at or above K. An instrumented copy saw 19,465 such write-backs in the twelve runs, all zero.
  Zeros never saturate, and they land in v, bound and w storage that no used column reads before writing.
- 97: row register 0 of lane 0 also takes the results of the scaling pass. A pass runs only while every
  lane is idle, and a lane's next column starts with start or column_start, which loads all eight row
  registers with the identity column. Rows are read only in L_RUN, L_DRAIN and L_WRITE, and by a reset
  cycle into the lane's stages, which then hold no valid operation.

Proofs of the survivors
~~~~~~~~~~~~~~~~~~~~~~~

No test can catch a mutant that changes nothing at the ports, so the claims above were put to a proof.
``make mutant-equiv MUTANT=N`` (scripts/mutant_equiv.py) copies the RTL twice into build/mutants/N and
applies the mutant's change to one copy as a text edit, which must match exactly once, so rtl/ stays as it
is. Both copies are read as the mutant check reads them. Every instance of txbf but those that the proof
keeps is cut out: its outputs become inputs shared by both copies, and its inputs are compared like the
ports of txbf. The cut instances are thus replaced by inputs that may take any value in any cycle, and the
proof rests on no assumption about them. scan_en is held at 0 (mode func), the SRAM pins are compared
at the cut, and every register starts at zero, as in the mutant check's own proof. A clock gate is
modelled as the kit cell, with its enable latched while the clock is low. Where the kept units have clock
gates, every clock becomes a signal sampled at each step, core_clk toggling every step and cfg_clk every
other step. The miter of the two copies is reduced by register correspondence and then given to PDR with
a time limit (ABC). Only "Property proved", or a SAT call that finds the fully merged miter never set,
counts as equivalent, and an undecided proof is not a pass.

The flow was seen to work both ways on txbf_seq. The original against itself is proved (every register
merged, UNSATISFIABLE), and a copy whose compute_busy is gated by reset_q is found different at once.

==== ================= ========================================================================== ========
No.  Units kept        Proof                                                                      Outcome
==== ================= ========================================================================== ========
15   u_seq             induction over all registers (``make mutant-induct``): PASS in 11 s        equivalent
                       (miter and PDR: undecided after 1,700 s, PDR at frame 59)
18   u_csr, u_ingest,  induction with 27 helpers (``make mutant-induct``): PASS in 15 s, PDR on    equivalent
     u_recon           the same helpers undecided after 1,800 s (miter and PDR with u_ingest and
                       u_recon: undecided, 15,498 registers left, PDR at frame 2 when stopped)
93   none              not attempted, since the mutant changes pc_tlast                           weakness
94   u_csr, u_ingest,  induction with coarse guards (``make mutant-induct``): fails in both       undecided
     u_seq, u_tri,     steps, as such guards must, see below
     u_opnd, lane 2
97   u_ingest, u_recon induction with 14 guarded registers and 11 helpers: PASS in 21 s, and PDR  equivalent
                       "Property proved" in 146 s (miter and PDR: undecided, 11,007 registers
                       left, PDR at frame 2 when stopped)
==== ================= ========================================================================== ========

The runs were ``make mutant-equiv MUTANT=15 MUTANT_SECONDS=1700`` (one clock, no clock gate, so each
step is a core_clk edge) and ``MUTANT=18`` and ``MUTANT=97`` with 1,800 s, on the RTL of 062fd91 and the
script of 947f80a and aa0c7d4. Register correspondence took about 18 minutes on each of 18 and 97, and both
were stopped about 15 minutes into PDR, still at frame 2, to meet the session's deadline.

Mutant 15 resisted the miter because the fact that makes it harmless is an implication: the two copies hold
the same row_n_q of row 6 whenever that row is in ROW_PAIR. Register correspondence proves only equalities,
so it could not merge row_n_q, c_n_q or anything that they feed, and PDR had not found the invariant when
its time ran out. So we state the invariant and prove it.

``make mutant-induct MUTANT=15`` (scripts/mutant_induct.py) reads the two copies in the same way as
mutant-equiv, with the same cuts, and makes every register of both an output. A SymbiYosys harness feeds
both from shared inputs, with scan_en at 0, and asserts that every output and every register are equal in
both, except row_n_q of row 6, which must be equal only while row 6 is in ROW_PAIR. The mutant's entry in
scripts/mutant_equiv.py holds that condition. All these assertions are proved together by k-induction
(yices, depth 3), so none of them is assumed. The only assumption is that both copies start in the same
state, which may be any state, so the start of zeros of mutant-equiv is one case of it. The script stops
with an error if a register bit has no name, so that none is left out of that start, and it accepts only
units clocked by core_clk alone, where a step is a clock edge. A failing register assertion proves no
difference, so after a failed proof the script searches 40 cycles from a start of zeros, comparing only the
outputs, and calls the mutant different only if that finds a difference.

The invariant is inductive in one step. A rotation loads row_n_q with top_n(j) in the same cycle as the row
enters ROW_PAIR, a pair step only counts it down or returns the row to ROW_ROT, and qr_start, where the
mutant acts, sends every row to ROW_ROT. Every read of row_n_q (pair_ready, the pair pick into c_n_q and
pdl_pos_q) is of a row in ROW_PAIR. Note that the condition reads bits 13:12 of row_state_q, which the read
holds as one 16-bit register with row a in bits 2a+1:2a. A wrong slice could make the proof fail but not
make it wrong, since every assertion is proved.

The runs below used the script of 0d8b048 on the RTL of 80ff560, through make or as
``python3 scripts/mutant_induct.py 15`` with the options shown. Two bad inputs show that the proof can
fail and that the register assertions are proved, not assumed. The first changes the rotation's load of
row_n_q (line 621), a value that is read, with ``--change`` to this line:
``row_n_q[a] <= a == 0 ? 2'd0 : top_n(row_j_q[a]);``. The second is mutant 15 itself with every register
required equal (``--unguarded``).

================================== =============================================================== =======
Input and options                  Result                                                          Time
================================== =============================================================== =======
mutant 15 (``make mutant-induct``) basecase and induction pass, "successful proof by k-induction", 11 s
                                   equivalent
mutant 15, ``--engine "abc pdr"``  PASS, "Property proved", equivalent                             89 s
rotation's load of row 0 set to 0  proof fails on row_n_q of row 0 at step 1, then rd_n differs at 33 s
                                   step 21 from zeros, different
mutant 15, ``--unguarded``         proof fails on row_n_q of row 6 at step 1, no output difference 7 min
                                   in 40 cycles, undecided
================================== =============================================================== =======

Induction on ingest and the reconstructor
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Ingest and the reconstructor hold 5,338 register bits a copy, 5,036 of them behind 114 clock gates, and
the reconstructor's lanes have 32 multipliers. The first run of the induction on them, with every
register of both copies compared, had no answer after 19 minutes. With the shared registers below but the
real multipliers, yices had no answer after 13 minutes, and PDR proved the helpers but timed out on every
guarded register for 18 minutes. The script of b5ca61f changes the induction in four ways, and the claim
it proves is the same as before.

- A register behind a clock gate takes the gate's enable on core_clk. The gate latches its enable while
  the clock is low, so at a rising edge it passes exactly the enable of that edge. Only gates on core_clk
  are accepted.
- Every register that is not guarded is held once, shared by both copies, and its next value must be
  the same in both. The two copies of the logic that feeds such a register then read the same signals, so
  Yosys merges them before the solver sees them. A guarded register keeps one copy in each side and is
  compared under its condition. Holding the shared registers once is sound because their next values are
  proved equal in every step. The script stops with an error on a memory, latch or other state cell that
  this would miss (1a30d13).
- A multiplier whose operands are register bits becomes a free input, its product. Both sides take the
  same product where their operands agree, and each its own where they differ. This allows every
  behaviour of the real multipliers and more, so a proof covers the real ones. The multipliers are
  paired by their parameters and the names of their operand bits. A pairing by cell name would be wrong,
  since Yosys numbers the cells differently in the two copies.
- A mutant's entry may list helper invariants of the gold copy, which are proved with the rest. The
  start is still any state in which the guarded registers agree, so the core reset (an output of the cut
  CSR, so a free input) is held in the first step, and the helpers are required from the second step on.
  Each helper is an implication whose premise the reset clears.

Mutant 97 writes row 0 of lane 0 with a scaled result. Working out the guards brought out one more path,
now named in the note above. A reset cycle opens the clock gates of the lane's stages, so the operand registers load the
rows named by the stale fetch stage, and further reset cycles carry that value through the products back
into all eight rows. Lane 0 can therefore hold different rows and stage registers in the two copies
whenever it is idle. None of them is read then, because the stages are read only while they hold a
valid operation and the rows only while the lane works on a column. The entry of 97 compares them under
these conditions:

============================================ ==========================================
Registers of lane 0                          Compared while
============================================ ==========================================
row_re, row_im (all eight rows)              state is not L_IDLE
x_re1, x_re2, x_im1, x_im2                   op_valid
hi_re, lo_re, hi_im, lo_im                   m1_valid
q_re, q_im, zero_re, zero_im                 m2_valid
============================================ ==========================================

The rows can differ only after the mutant's write, which needs a scaled result in the last stage of lane
0. Eleven helpers show that such a result never meets a column of that lane:

===================================== ==================================================================
Helper                                Statement
===================================== ==================================================================
pass stages only in a pass            any of pp_valid 1 to 7 implies pass_active
lane 0 idle in a pass                 pass_active implies that lane 0 is in L_IDLE
stage 5, 6 and 7 meet lane 0          pp_valid[5], [6] and [7] imply the operand, first product and
                                      result stage of lane 0 valid, each with its scale bit
scaled operand after a stop           a scaled operand while pass_active is low implies fill_full low,
                                      no ingest field valid and lane 0 in L_IDLE
scaled product after a stop           a scaled first product while pass_active is low implies fill_full
                                      low and lane 0 in L_IDLE
scaled result with lane 0 idle        a scaled result implies that lane 0 is in L_IDLE
stop only into S_STOP                 recon_stop implies that ingest is in S_STOP
issue and fetch stage only in a       s1_valid implies L_RUN or L_DRAIN, and s2_valid implies a state
column                                other than L_IDLE
===================================== ==================================================================

The helpers about a stop cover the case of the note below, an abort during a pass. A stop clears the pass
and fill_full but leaves up to three scaled operations in the lane's stages. Ingest is in S_STOP in the
cycle of recon_stop, so it has no field valid in the next cycle, and no group of angles can fill before
the last scaled result has left. The guards and helpers are inductive in one step once the helpers hold
in it, so an induction of depth 2 passes as well (22 s), and make runs depth 3.

The runs below used the script of 1a30d13 on the RTL of 80ff560 (rtl/ has not changed since), as
``make mutant-induct MUTANT=N`` or ``python3 scripts/mutant_induct.py N`` with the options shown. Each bad
input of 97 is a change whose difference is read. The first lets row 0 of lane 0 also take the results
for row 1, with ``--change`` to
``assign row_write = m2_valid && !m2_scale && (j == 0 && r == 0 ? m2_dest == 3'd1 : m2_dest == 3'(r));``.
The second adds one to hi_re in lane 0, with ``--change`` to the line of hi_re followed by
``+ (j == 0 ? 30'sd1 : 30'sd0)``. The third is mutant 97 with every register required equal. Mutant 15
and its bad inputs were run again on the new script.

================================== =============================================================== =======
Input and options                  Result                                                          Time
================================== =============================================================== =======
mutant 97 (``make mutant-induct``) basecase and induction pass, "successful proof by k-induction", 21 s
                                   equivalent
mutant 97, ``--engine "abc pdr"``  PASS, "Property proved", equivalent                             146 s
row 0 of lane 0 also takes row 1   induction fails on row_re of lane 0, undecided                  21 s
hi_re of lane 0 plus one           induction fails on hi_re of lane 0, undecided                   22 s
mutant 97, ``--unguarded``         induction fails on the next value of row_im of lane 0,          18 s
                                   undecided
mutant 15 (``make mutant-induct``) basecase and induction pass, equivalent                         13 s
rotation's load of row 0 set to 0  fails at step 0 on the next value of row_n_q of row 0, then     38 s
                                   rd_n differs at step 21 from zeros, different
mutant 15, ``--unguarded``         fails at step 0 on the next value of row_n_q of row 6, no       552 s
                                   output difference in 40 cycles, undecided
mutant 18 (``make mutant-induct``) induction fails on the helper "lanes idle in S_COMPUTE",        18 s
                                   undecided
================================== =============================================================== =======

A failed induction step proves no difference, since its start state need not be reachable, and the
script searches for one from zeros only after a failed basecase. So the three bad inputs of 97 are seen to
fail the proof but not to change an output. A search from zeros for the first of them, with depth 64,
had reached step 12 after 5 minutes and was stopped. A group of angles must pass ingest and a column must
pass lane 0 before the first word is written, some 55 cycles after the start, which is beyond what this
search can reach in the time.

Mutant 18 changes no register, so its entry had helpers and no guarded register. On this script the
helper for S_COMPUTE failed. In the counterexample of the induction, ingest went from S_FINISH to
S_COMPUTE with lane 1 in L_WRITE, because its stations input had fallen from 8 to 0 and so equalled
scaled. With the CSR cut, SIZES and the arm are free inputs, so after the report of a single station the
stations input can fall while the lanes still work on that report. An abort in S_COMPUTE reads recon_busy
seven cycles later, and the mutant's recon_busy is low in the first cycles of a column, so ingest's busy
output could differ. The proof with the CSR kept follows below. The attempt on mutant 94 follows after
it.

Mutants 18 and 97 need both ingest and the reconstructor (and 18 the CSR as well), because the
reconstructor alone is not equivalent with free inputs. For 97, an abort during a scaling pass followed
at once by a full group of angles starts lane 0 while a scaled result is still in its pipeline, and that
result overwrites row 0 of the new column. Only ingest keeps this from happening, since it discards
everything after a stop until software arms again.

93 changes only pc_tlast while pc_tvalid is low. The interface leaves pc_tlast open in those cycles, so
an assertion that required a value there would test something the specification does not ask for, and
none was added. 94 writes zeros that come from the sequencer, the lanes and the operand registers
together, and its proof is still open (see below). Neither can be caught by a test of what the interface specifies, so both stay listed here as
survivors that no check of the bench answers. The bench is unchanged by this work.

A second draw (``--seed 2``, same command) caught 27 of 30 and 17 of 20 and showed one gap in the bench.
Mutant 108 drops ``count_q == 3'd0`` from out_abort_idle (txbf_out.sv:381), so an abort clears the skid
buffer while beats still wait in it. No run aborted with whole groups in the buffer. The abort run now holds
pc_tready low after the first group of sizes_k2 (two streams) until two whole groups wait, aborts, releases
pc_tready and requires all six beats, no done and an empty IRQ_STATUS. The other five survivors of that
draw change nothing at the ports. 8 inverts col_user_q[4] at its output, but a column is read in exactly
eight cycles, so the bit reaches the beat inverted an even number of times. 26 changes rotation only in the
tail slots, where it is not read. 31 leaves x_wait_q of row 5 out of the reset, and it counts down to zero
in at most 15 cycles, long before a rotation of that row can wait on it. 90 also loads row_n_q of row 6 at
reset, with top_n, and is harmless for the reason given for 15. 95 lets the x result of a pair write R_jl
two cycles before the R result overwrites it, and the next row reads R_jl only after the pair has finished.

Checks added (10f4f7c), each seen to fail once on a copy of the RTL in the build folder:

======================================= ========== ============================================== ==========
Check                                   Run        Bad copy and what the run printed              RTL
======================================= ========== ============================================== ==========
abort with two whole groups waiting in  abort      out_abort_idle without ``count_q == 3'd0``     passes
the skid buffer: six beats, no done                (mutant 108): "pc_tvalid fell before its beat
                                                   was accepted", "2 precoder beats of 6"
pc_tlast and pc_tuser zero from the     all        entry 0 of the skid buffer out of the reset    passes
third cycle of a core reset until four             loop: all twelve runs fail at the power-up
cycles after it                                    reset from an all-ones start ("output not
                                                   cleared in core reset: pc_tlast 1 pc_tuser
                                                   3ff")
======================================= ========== ============================================== ==========

==================== ====================== ====================== ==================================
Draw                 Before (bench bf49561) After (bench 10f4f7c)  Survivors after
==================== ====================== ====================== ==================================
default              28 of 30, 17 of 20     28 of 30, 17 of 20     15, 18, 93, 94, 97
``--seed 2``         27 of 30, 17 of 20     27 of 30, 18 of 20     8, 26, 31, 90, 95
==================== ====================== ====================== ==================================

The twelve runs take 8.0 and 8.3 s of simulation in the two checks after the change (rtl_simulation_s),
as before, well inside the 40 s that the bench may take.

Mutant 18 with the register block
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

In the design, the core copies of SIZES change only with an arm, and the CSR accepts an arm only while
ingest is not busy. So the proof of 18 keeps u_csr beside u_ingest and u_recon (5,577 register bits a
copy), and the helpers state that rule and count the reports of a sounding. ``make mutant-induct
MUTANT=18`` proves the mutant equivalent in 15 s with the script of ffd28f0.

The CSR runs on cfg_clk, which rises with every other core_clk edge. The script turns a register on
cfg_clk into a register on core_clk whose enable is the cfg_clk port, and a register behind a clock gate
on cfg_clk takes the gate's enable and the cfg_clk port together. The proof drives the cfg_clk port from a
register that toggles at every step and may start in either phase, so a step is still one core_clk edge
and every other step is also a cfg_clk edge. The script stops with an error if cfg_clk reaches any other
cell, because there the port would stand for the edge and not for the clock level. It was seen to stop on
a copy whose csr_bresp is ``{1'b0, cfg_clk & csr_bready}``. A copy that wires cfg_clk straight to
csr_bresp is proved equivalent, which is right, since that output is the same wire in both copies. With
the CSR kept, the core reset is the CSR's register core_reset_q, which the read names u_seq.core_reset
after the port of the cut sequencer. The start assumes it set, the cfg domain may start in any state, and
the helpers are required from the second step on, as before.

================================================ =========================================================
Helper                                           Statement
================================================ =========================================================
lane j idle in a pass (four)                     pass_active implies that lane j is in L_IDLE
lane j stages empty when idle (four)             in S_COLLECT, S_FINISH and S_COMPUTE, outside a pass, a
                                                 lane in L_IDLE has op_valid, m1_valid and m2_valid low
lane j stages empty in L_WRITE (four)            a lane in L_WRITE has all five stages empty
pass stages only in a pass                       any of pp_valid 1 to 7 implies pass_active
pass due or active                               pass_due and pass_active are never both set
no state above S_STOP                            ingest's state is at most S_STOP
quiet when not busy                              busy low implies S_IDLE or S_STOP and a quiet
                                                 reconstructor: fill_full, pass_due, pass_active,
                                                 report_done, the field register, the pass stages,
                                                 write_en and every lane's state and stages idle
quiet in S_IDLE                                  S_IDLE implies busy low and the same
quiet in S_COMPUTE                               S_COMPUTE implies the same
lanes idle in S_STOP                             after the cycle of the stop, S_STOP implies fill_full,
                                                 the pass, report_done and the field register low and
                                                 every lane in L_IDLE
arm request only when not busy                   an arm toggle that waits in the core domain, outside
                                                 the hold and with arm_valid, implies busy and
                                                 arm_command low and 1 to 8 stations in SIZES
stations 1 to 8                                  the core copy of the station count is 1 to 8
unpacker idle between reports                    in S_COLLECT and S_FINISH with no report in the parser,
                                                 the phase is U_DONE and the field register empty
last angle of a report after its last group      an angle in the field register is in U_DELTA or U_DONE
                                                 exactly when it closes the last group, and is then a psi
group buffer short of the last group only for    a full group buffer without the last group of a report
the report in the parser                         implies a report in the parser with angles still to send
lanes outside a pass only for the report in the  a lane at work with no pass due or active and the
parser                                           buffer empty implies the same
all received in S_FINISH                         received equals (1 << stations) - 1 and the parser
                                                 waits for a header
reports counted                                  see below
================================================ =========================================================

A report is counted in received (one bit a station) when its header is taken, and in scaled when its
pass ends. In between it is in the parser (parse in P_BODY or P_TAIL), in the group buffer or the
lanes, or in the scaling pass, and at most three reports are on their way: one in a pass, one in the
buffer and one in the parser. The last helper states that, in S_COLLECT and S_FINISH, the number of bits
set in received equals scaled plus report_done plus the reports in flight, which are counted from the
state as below. A report in the parser is unsent while its phase is before U_DELTA or an angle still
waits in the field register.

==================== ======================== ==========================================================
Pass due or active   Buffer full or lane busy Reports in flight
==================== ======================== ==========================================================
yes                  either                   1, plus 1 for a full buffer, plus 1 for an unsent report
                                              in the parser when the buffer is empty or holds a last group
no                   yes                      1, plus 1 for an unsent report in the parser when the
                                              buffer holds a last group
no                   no                       1 for an unsent report in the parser
==================== ======================== ==========================================================

A report that is still in the parser but has sent all its angles is the one in the pass or in the
buffer, so it is not counted twice. In S_FINISH every station has been received and the parser is idle,
so when scaled equals stations nothing is in flight and ingest enters S_COMPUTE with the reconstructor
quiet. An abort there goes to S_STOP without a stop, and the lane terms that the mutant leaves out of
recon_busy are still idle when stop_wait runs out.

The first working set had 40 helpers. The 13 that the proof also passed without, all together (the
issue and fetch stage helpers of the old entry, report_done only after a pass, stop only into S_STOP,
busy in a sounding and two more about the arm), were left out. Each of the 27 left was then dropped alone,
with a limit of 300 s. 25 of them are needed, since the induction then fails on another
helper or on a next value. Dropping "lanes idle in S_STOP" makes the next value of ingest's busy fail,
which is where the mutant acts. Only "lane 0 stages empty in L_WRITE" and "lane 1 stages empty in
L_WRITE" are not needed alone, and we keep them so that the four lanes have the same helpers.

Each helper group was also seen to fail on a bad input. ``--change`` replaces the mutant in the mutant's
copy, as before. The new ``--both`` makes the change in both copies, so that the mutant sits on a bad
design, and ``--both-file`` names its file when that is not the mutant's. The changes were:

- stop keeps the lanes: ``if (reset || stop) begin`` before ``state <= L_IDLE;`` in the lane becomes
  ``if (reset) begin``, with ``--change``
- early pass: ``if (pass_due && lane_idle == '1 && !pass_active) begin`` becomes
  ``if (pass_due && !pass_active) begin``, with ``--both``
- early compute: ``end else if (scaled == stations) begin`` becomes
  ``end else if (scaled + 4'd1 >= stations) begin``, with ``--both-file rtl/txbf_ingest.sv``
- arm while busy: ``assign arm_accepted = arm_write & !busy_view;`` becomes
  ``assign arm_accepted = arm_write;``, with ``--both-file rtl/txbf_csr.sv``
- reset keeps the lanes: ``if (reset || stop) begin`` before ``state <= L_IDLE;`` becomes
  ``if (stop) begin``, with ``--both`` and ``--differ-depth 8``

The runs used the script of ffd28f0 on the RTL of 80ff560 (rtl/ unchanged since), as
``python3 scripts/mutant_induct.py 18`` with the options shown, and through make for the three proofs.
The times are wall clock for the whole script.

================================== =============================================================== =======
Input and options                  Result                                                          Time
================================== =============================================================== =======
mutant 18 (``make mutant-induct``) basecase and induction pass, "successful proof by k-induction", 15 s
                                   equivalent
mutant 18, ``--engine "abc pdr"``  TIMEOUT with ``--seconds 1800``, no counterexample, undecided    30 min
stop keeps the lanes               induction fails on the next value of state of lane 2, undecided 20 s
early pass                         induction fails on "lane 2 idle in a pass" and "lane 3 idle in  20 s
                                   a pass", undecided
early compute                      induction fails on "quiet in S_COMPUTE", undecided              18 s
arm while busy                     induction fails on "arm request only when not busy", undecided  17 s
reset keeps the lanes              fails at step 1 on "quiet when not busy" and "quiet in S_IDLE", 21 s
                                   no output difference in 8 cycles from zeros, undecided
mutant 15 (``make mutant-induct``) basecase and induction pass, equivalent                         9 s
rotation's load of row 0 set to 0  fails at step 0, then outputs differ at step 21 from zeros,     35 s
                                   different
mutant 97 (``make mutant-induct``) basecase and induction pass, equivalent                         17 s
row 0 of lane 0 also takes row 1   induction fails on row_re of lane 0, undecided                  18 s
================================== =============================================================== =======

Unlike 97, PDR gave no second proof of 18 within the 30 minutes. It found no counterexample either, and
the k-induction alone is a complete proof. The bad designs fail in the induction step, which shows that
the helpers are proved and can fail, but not that the bad designs differ at the ports. Only the reset bad design fails in the basecase, at the
first step after the reset. The same check with the default search of 40 cycles ran out of its 1,200 s
without a difference, as expected, since both copies are the same from zeros. The miter of
``make mutant-equiv`` was not run again with the CSR kept, so its row above is that of the earlier run.
The proof covers mode func (scan_en at 0) and takes cfg_clk as exactly half of core_clk with rising edges
together, as the specification gives it.

Mutant 94 and the solve storage
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

At three lanes, lane 2 works on columns 2, 5 and 8 in the three rounds of the solve. Mutant 94 lets it
write back and count saturation for the FZ, NZ, BT, BY and NY steps of its column, used or not (the FT
steps keep their own condition). Column 8
does not exist, so those write-backs reach no storage and only count. Those of column 2 (K at most 2) and
column 5 (K at most 5) land in v_re_q, v_im_q and bound_q, and through the bound in norm_shift_q and
norm_round_q. In the original these entries keep whatever an earlier sounding left there. So the two
copies really do differ in them, and lane 2, which still runs the steps of its unused column and reads
those entries, computes other discarded results in the original than the zeros of the mutant.

This decides which units the proof must keep:

- u_tri, because lane 2's results also go to the write port of the triangular array. The array takes
  them only on QR write-backs, but a cut compares its inputs in every cycle.
- u_seq, u_csr and u_ingest, because K (k_q of the sequencer) is loaded at every compute_start. Only
  ingest, which raises compute_start once per arm, and the CSR, which accepts an arm only while ingest is
  idle, keep K fixed during a solve.
- u_opnd and lane 2. Lanes 0 and 1, the coefficient unit and the output stage are cut, since the
  mutant never changes what they take from the operand registers (the operands of lanes 0 and 1, which
  read the other columns, and the x, p and w storage).

A complete proof would compare entry i of column 2 or 5 only while the column is below K, its round is
active and the first write of i in this pass (the FZ, FT or BT step of txbf_seq's schedule) has left
the write-back record. The stages of lane 2 would be compared while the operation that they hold, as
wbl_round_q and wbl_kind_q at the same depth name it, is a QR step or belongs to a used column. Helpers
on the mutant's side would state that its extra write-backs carry zero and no saturation, so that
lane_sat_q stays shared. Helpers on the solve waits (st_wait_q against the write-backs in flight) and on
the arm, as for mutant 18, would make all this inductive. The script can't yet express it. It compares
whole registers and states helpers about the original only, while the read keeps v_re_q as one
register of 1,152 bits, with entry k, j at bits 18(8k + j) + 17 down to 18(8k + j). None of these guards
or helpers was written.

What ran is an entry with coarse guards. It compares the five storage registers and the stages of lane
2 only while K is at least 6, where columns 2 and 5 are both used, and has no helpers. That is sound, but
it can't pass. With K below 6 it also stops comparing the entries of the used columns, which lanes 0
and 1 read at the cut, and when K rises to 6 it requires entries equal that no step of the new sounding
has written yet. The runs were meant to show how far the flow gets with these units kept.

The runs used ``python3 scripts/mutant_induct.py 94`` with the entry and script of the commit shown, on
the RTL of 80ff560 (rtl/ has not changed since), under a limit of 8 GB of address space. The first had
u_tri cut and no guards, and the others keep the units above. The times are wall clock for the whole
script.

======================================== ================================================================ =======
Script and entry                         Result                                                           Time
======================================== ================================================================ =======
bc47491, an entry without u_tri, guards  10,970 register bits a copy. The basecase fails on the next      4 min
or reset step                            value of lane_sat_q, undecided
bc47491 and the coarse entry             Yosys runs out of memory while it reads the design back from the  6 min
                                         JSON that carries the clock gates as enables, no result
2600645 (internal net names left out of  the read passes, with 733,287 cells and 16,216 register bits a    13 min
the JSON)                                copy, then stops on "1 register bits of gold have no name", a
                                         read register of u_tri (emax_q) from the memory mapping, no
                                         result
8bb8b51 (such a register named after     "no register g_lane[2].u_lane.pipe_acc_re_q" and four more: the   10 min
its cell)                                accumulator and result of lane 2 go by the names of the ports
                                         that they drive (u_opnd.res_raw_re, u_tri.res_re,
                                         u_opnd.res_sat), no result
b804bb4 (those names in the entry)       the model is built (4 min) and both steps fail. The basecase     19 min
                                         fails at step 1 on v_re_q, the induction on the operands
                                         op_b_re and op_pre_re of lane 0 at the cut. The search from
                                         zeros was stopped at its start, undecided
======================================== ================================================================ =======

The last run is the first to reach the solver, with two copies of 733,287 cells and a basecase of
3.5 minutes. Both failures are the ones that the coarse guards must give. In the basecase the start
state has K at 1 and a compute_start pending, which the reset step does not clear before it loads K, so
K is 8 at step 1, while an extra write-back of the mutant, in flight in the start state, has already
changed column 2 or 5. In the
induction step lane 0 reads an entry of its own column that the guards no longer compare. Neither
failure is a difference at the ports.

Mutant 94 therefore stays undecided and listed as a survivor. The argument for it above is unchanged,
and an instrumented copy saw only zeros in its extra write-backs, but neither is a proof. The changes to
the script (names of internal nets left out of the JSON, and a register without a public name taking its
cell's name) leave the other proofs as they were. ``make mutant-induct`` proved mutants 15, 18 and 97 on
8bb8b51 again, each with "successful proof by k-induction", in 9 s, 13 s and 17 s, as on 2600645 (9 s,
13 s and 19 s).

Four-state reset simulation
---------------------------

tb/txbf_reset_x_tb.sv starts the design with every register unknown, in four states and with no
randomization. It holds the inputs idle and applies cfg_rst_n alone from power-up, then core_rst_n alone,
cfg_rst_n alone and both together, each at its minimum length (8 core_clk and 4 cfg_clk cycles). From the
second edge of a domain's first reset on, its outputs are checked at every falling edge of core_clk: in the
core domain fb_tready, pc_tvalid, pc_tlast and pc_tuser must be 0, and in the cfg domain csr_awready,
csr_wready, csr_arready, csr_bvalid, csr_rvalid, csr_irq, csr_bresp and csr_rresp must be 0 outside the
reads at the end, and csr_rdata known. scan_out must be 0 throughout. Three reads at the end see the handshake move and read ID, STATUS
(zero) and IRQ_STATUS (zero). pc_tdata may stay unknown, since the skid buffer's data have no reset. The
design's own assertions are left out of this simulation, because before its reset a domain holds unknown
data that they would judge.

``make reset-x`` runs the RTL and ``make reset-x-netlist`` the synthesized netlist (NETLIST, by default
build/flow/synth_base/txbf.v) with the kit's cell models and the SRAM's Verilog model of the flow.

================= ================================================== ===========================================
Target            Design                                             Result
================= ================================================== ===========================================
reset-x           RTL of f0b0c59 (rtl/ unchanged since 80ff560)      RESET-X PASS: 442 checks
reset-x-netlist   synthesized netlist of bf49561                     RESET-X PASS: 442 checks
reset-x           copy with count_q of txbf_out out of the reset     210 errors, pc_tvalid unknown from the
                                                                     core reset on
reset-x-netlist   copy of the netlist with the D pin of              210 errors, the same
                  ``u_out.count_q[0]`` fed from its own output
================= ================================================== ===========================================

The order matters on the netlist. With core_rst_n applied first from power-up, and the cfg domain not yet
reset, the netlist's fb_tready turned unknown six cycles after the core reset ended, and pc_tvalid,
pc_tlast and pc_tuser followed. They stayed unknown through the cfg reset that came next and were known
again only after the following core reset. Once its hold ends the core acts on the command toggles and
registers of the cfg domain, which are unknown until cfg_rst_n has been applied. The RTL passed that order
only because an unknown condition of an if statement takes its else branch. So both resets must be applied
once after power-up before the core's outputs are defined, and the specification does not say so yet.
