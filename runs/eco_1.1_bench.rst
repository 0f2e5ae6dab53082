Release 1.1 bench patch
=======================

In release 1.1, pc_tlast and pc_tuser must be low in every cycle in which pc_tvalid is low, from the first
rising edge of core_clk with core_rst_n low on, during a reset too. The bench of release 1.0.1 stays as it
is, and the check comes as eco/txbf_1.1_bench.patch (0e206af), applied to a copy by scripts/eco_copy.py.
It adds a monitor to tb/txbf_tb.sv that samples the precoder port at every rising edge of core_clk, as the
sink does. Where pc_tvalid is 0 it counts the cycle and fails on any pc_tlast or pc_tuser that is not 0,
unknown values included. The first four failures print their cycle and values through fail(), and the
rest are counted. Every run ends with a line such as::

  idle monitor: 31162 idle cycles checked, pc_tlast set in 0, pc_tuser set in 0, pc_tvalid unknown in 0

A run that reaches its end with no idle cycle checked fails with "idle monitor checked no cycle".

Runs
----

The copies were made from 7523a4c with the bench patch of 0e206af and the RTL patch
eco/txbf_1.1_rtl.patch (sha256 0d05c905...), which gates pc_tuser and pc_tlast with pc_tvalid in
rtl/txbf_out.sv. The bench ran through ``signoff run CONFIG --only design,bench -j 4`` with a test
configuration that sets ``design = "$copy/design.json"`` and the fakeram_256x128 macro entry, and
``-D copy=`` naming the copy.

=============================== ================================ ============================== =======
Copy                            Run                              Result                         Time
=============================== ================================ ============================== =======
RTL and bench patches           design, bench (Verilator)        12 of 12 pass                  25 s
bench patch alone               design, bench (Verilator)        stress and abort fail on the   24 s
                                                                 monitor, 10 pass
RTL and bench patches           the 12 runs in the four-state    12 of 12 pass                  4 s
                                simulator
bench patch alone               the same                         stress and abort fail on the   4 s
                                                                 monitor, 10 pass
RTL and bench patches           gatesim on its synthesized       48 of 48 pass (three random    550 s
                                netlist (102,917 cells)          starts and all ones)
both patches, monitor never     design, bench (Verilator)        12 of 12 fail with "idle       26 s
armed                                                            monitor checked no cycle"
=============================== ================================ ============================== =======

Idle cycles checked in each run of the copy with both patches:

=================== ========= ============== ==============
Run                 Verilator four-state     gate level
=================== ========= ============== ==============
workload            125,661   125,660        125,661
sizes               149,641   149,640        149,641
stress, seed 11     31,162    33,591         32,348
numerics            144,335   144,334        144,335
errors              24,599    24,598         24,599
abort, seed 12      40,156    61,756         46,634
reset_core, seed 13 103,875   115,815        108,040
reset_cfg, seed 14  27,825    44,538         46,653
reset_both, seed 15 31,588    55,848         51,307
crossing            70,171    70,170         70,171
csr, seed 16        50,741    50,875         50,741
order               14,275    14,274         14,275
=================== ========= ============== ==============

The seeded runs differ between simulators because each draws its own random stream. In four states every
run also shows one cycle with pc_tvalid unknown, the cycle after the first reset edge, before the reset has
passed its input register.

On the frozen RTL the stress run begins to fail at core cycle 2102::

  BENCH FAIL stress: core cycle 2102: pc_tlast 1 pc_tuser 004 while pc_tvalid is low
  BENCH FAIL stress: core cycle 2103: pc_tlast 1 pc_tuser 004 while pc_tvalid is low
  idle monitor: 31162 idle cycles checked, pc_tlast set in 263, pc_tuser set in 14993, pc_tvalid unknown in 0
  BENCH FAIL stress: 14993 errors

The abort run fails at core cycle 13719 with pc_tlast 1 and pc_tuser 011, in 2 cycles. The other ten runs
pass on the frozen RTL, so only stress and abort tell the two releases apart. The csr run also holds
pc_tready low for part of a sounding, and we have not traced why its idle values stay at zero.

``make eco-bench-selftest`` makes the copy with the bench patch alone and runs the bench on it. It passes
only if sign-off exits with FAIL, every failing item of its report carries the monitor's message, every run
log has an idle count and a verdict line, and no other BENCH FAIL or %Error line appears. It passed in 24 s.
It failed, as it must, for a copy with both patches (the bench passes), for one whose ID check was changed
(every run fails on the ID), for one that stops the order run with $fatal, and for one that adds a second
failure after the monitor's in the stress run.

Limits
------

- The monitor sees the port once a cycle, at the rising edge, as the rest of the bench does.
- The sample at the first reset edge shows the power-up state and is not judged.
- A cycle with pc_tvalid unknown is counted but not judged. The reset checks judge pc_tvalid from the third
  edge of a reset on, so in four states the cycle after the first reset edge is judged by neither.
- Beats (pc_tvalid high) are left to the sink's comparison with the model.
- The final netlist of release 1.1 was not simulated, since no layout of it exists yet, and neither
  coverage nor mutants were run on the copy.
- The four-state runs used the SRAM model that sign-off compiles into its bench. With the flow's own
  fakeram_256x128 model, which ORs writes, the beats come out wrong in four states before and after the
  patch alike.
