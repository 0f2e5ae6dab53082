Synthesis and the lane count
============================

The first synthesis of the whole RTL at the slow corner (``make synth place-report``, LVT first with SLVT
allowed, registers kept by name and polarity) gave far more cells than the 51,000 of the plan, at every
lane count:

====== ============ ============== ==================
LANES  Cells        RTL            Note
====== ============ ============== ==================
3      116,882      76e4b5b tree   sweep
4      124,933      76e4b5b tree   sweep
5      133,235      76e4b5b tree   sweep
3      122,025      1cea39c        after the compute units were finished
====== ============ ============== ==================

Each lane adds about 8,000 cells, so the lane count moves the total by a few percent only. Three lanes
come nearest the plan, and the workload still meets every throughput limit at three lanes (858.3 cycles a
group, 2,575 x LANES against 3,200), so LANES is 3 (commit 0967e1b).

By unit at three lanes (synthesis of 1cea39c, repeated unchanged on 80ff560):

================= ======= ========== =======
Unit              Cells   Area um2   Flops
================= ======= ========== =======
u_opnd            28,566  4,412      8,885
u_recon           24,699  3,700      4,714
u_coef            12,671  1,842      2,199
u_tri             10,109  1,520      2,946
g_lane[0..2]      23,590  3,235      1,761
u_out             6,891   990        1,438
u_seq             3,385   448        691
u_stack           3,205   11,746     1,248
u_ingest          2,738   386        535
u_csr             882     127        239
top level         5,289   517        0
total             122,025 28,923     24,656
================= ======= ========== =======

The size check of the sign-off allows 1.5 times the locked ceiling of 102,000 logic cells, so the count
is within the check, but it is 2.4 times the plan. About a third of the cells are flip-flops (24,656 of
122,025, 25% of the area). The operand registers keep the rows of the group in rotation, the channel of the
group in solve and one solve vector for every column, which the interleaved schedule needs. Synthesis
maps each enabled register group to a flop with a hold multiplexer. The compute unit benches showed that
letting synthesis infer clock gates for those groups would remove about 17,600 cells at three lanes. That
setting has not been tried in the flow yet.

The synthesis estimate said the 941 ps clock is met with 9 ps to spare. Its latest path runs through the
second multiplier stage of a lane (pipe_m1 to pipe_m2).
