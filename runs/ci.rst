CI run time
===========

CI (``bash .ci/run``) builds a virtual environment for the model's tests and then runs ``make ci``,
which takes the design from a clean clone through eight steps. Run one after another at ``THREADS=4``,
they took 19.8 minutes. The function step (sign-off's lock, design, bench, coverage and mutants) is the
longest, and it reads nothing from the layout, so it now runs beside synthesis and placement. Once the
design is placed, early, equiv and the two floorplan checks start together. The same eight steps now
take 6 minutes 51 seconds. The equivalence step was renamed equiv after these runs (its make
target and log file), and the step names below, log lines included, are given as the Makefile names
them now.

Step times
----------

Serial: each step alone in a clean clone of 062fd91, in the order of the old ``make ci``, with
``make THREADS=4 STEP`` under ``/usr/bin/time -v``. Peak memory is that of the largest single process.
Parallel: the whole of ``CI=true HOME=$(mktemp -d) bash .ci/run`` in a clean clone of 01e1c94, with the
start of each step counted from the start of ``make ci``. No other heavy job was seen on the machine at
the start of either run.

========================== ============ ========= ======= ========= ======== ======== ========
Step                       Needs        Serial    Serial  Peak MB   Parallel Start s  Parallel
                                        threads   wall s  (serial)  threads           wall s
========================== ============ ========= ======= ========= ======== ======== ========
virtual environment        -            1         9       103       1        -        9
model-tests                -            1         4       61        1        0        4
function                   -            4         634     2,849     8        0        380
synth                      -            4         17      933       6        0        17
place                      synth        4         75      1,675     6        17       69
check-floorplan            place        1         6       298       1        86       6
check-floorplan-selftest   place        1         44      298       1        86       44
early                      place        4         328     1,636     4        86       318
equiv                      place        4         60      3,186     1        86       175
total                                             1,185                               411
========================== ============ ========= ======= ========= ======== ======== ========

In the parallel run the place step also writes the floorplan and placed DEF files, which check-floorplan
wrote before, because three steps read them. The whole process tree of the parallel run peaked at
12.5 GB (the sum of its processes, sampled every second) and used 8.4 cores on average.

The pinned counts add up to 15 at most: function (8) beside model-tests (1) and synth and place (6),
then beside early (4), equiv (1) and the two floorplan checks. The longest chain is synth, place and
early (404 s), with function close behind (380 s).

How the counts were chosen
--------------------------

Each trial below ran one step alone in the serial clone.

================================= ======== ========= ==========================================
Step                              Jobs     Wall s    Note
================================= ======== ========= ==========================================
function                          4        634       serial run above
function                          8        385       tree peak 6.3 GB, same mutants and survivors
early                             4        328       six timing runs in two rounds, then two audits
early                             6        233       tree peak 8.3 GB
early                             3        474       the two audits ran one after the other
equiv                             2        101
================================= ======== ========= ==========================================

Nearly all of the function step is the mutant check. At 8 jobs it took 0.61 of its time at 4, so the
mutant runs scale well but not fully. The bench and coverage checks build their own simulations inside
sign-off and already run beside the mutants, finishing in 20 and 24 s of its 380 s. Sharing their work
would not shorten CI, and it would mean changing the sign-off command, so they are left as they are.

Early times two modes at three corners, one job each, and then audits the slow corner of each mode. At
3 jobs the audits ran one after the other, and the run took 474 s, so it gets 4. The trial at 3 jobs
shared the machine with other layout jobs, which may have added to its time. At 6 jobs early would
save about 90 s, but it would then need two cores more than the plan has while equiv and the floorplan
checks run.

Failures
--------

Every step writes build/ci/STEP.log. A failed step prints its name and the end of its log, steps that
read from it are not run, and the rest go on. The last line counts what passed, failed and was not run,
and CI exits non-zero unless every step passed.

We saw this once in a scratch clone of 01e1c94 with two faults put in by hand and not committed: a
model test that expects "2 beats differ" where the model prints one, and the equivalence check given the
placed netlist with the gate in front of csr_awready changed from AND to OR. It ran at lower thread
counts (function 3, synth and place 4, early 2), to stay within 8 threads beside other layout jobs. Both steps were
named with the end of their logs, the other six passed, and ``bash .ci/run`` exited with 2 after 12
minutes 10 seconds::

    ci: FAILED model-tests after 4 s, end of build/ci/model-tests.log:
    ci: FAILED equiv after 261 s, end of build/ci/equiv.log:
    ci: 6 passed, 2 failed: model-tests equiv

A step that is not run after a failed one is counted apart. Giving the synth step a goal that does not
exist (``make ci CI_GOALS_synth=false CI_GOALS_function=model-tests``, a check of the summary alone) gave
``ci: 2 passed, 1 failed: synth, 5 not run: place check-floorplan check-floorplan-selftest early equiv``.

An earlier serial run of 028aa45 was reported as taking about an hour. That figure was not reproduced,
since the same steps took 19.8 minutes on 062fd91.

Clean clone of the 1.0.1 records
--------------------------------

``CI=true HOME=(empty) bash .ci/run`` in a clean clone of e9fc344, which adds the tool check (``make
check-tools``) and the port-cell case of the floorplan self-test, passed 8 of 8 steps in 7 minutes
20 seconds. A rule-check run of sign-off (``make drc-seeds``, six jobs) shared the machine throughout.

========================== ========
Step                       Time s
========================== ========
model-tests                4
synth                      21
place                      81
check-floorplan            8
check-floorplan-selftest   69
equiv                      202
early                      330
function                   404
========================== ========

Release 1.1 steps
-----------------

Release 1.1 adds two steps that start once function has passed, with four threads each: eco-function
(lock, design and bench of signoff/txbf_1.1.toml on the patched copy) and eco-bench-selftest (the bench
patch alone on the 1.0.1 RTL, which must fail on the idle monitor and on nothing else). In a clean clone
of cfbb8c0 (``CI=true HOME=$(mktemp -d) bash .ci/run``, at reduced priority beside the release run and a
sign-off run) they took 38 s and 39 s, and the whole of CI passed 10 of 10 steps in 11 minutes 7 seconds.
The other steps ran slower than in the table above because of that load (function 540 s, equiv 327 s,
early 503 s). A clean clone of 7dfe6d0 with nothing else running passed 10 of 10 steps in 8 minutes 34
seconds, with eco-function and eco-bench-selftest at 26 s each.

Release 1.2 step
----------------

Release 1.2 adds recovery-function, the lock, design and bench checks of signoff/txbf_1.2.toml on its
patched copy (``make copy-1.2``), which also starts once function has passed, with four threads. In a
clean clone of d062469 (``CI=true HOME=(empty) bash .ci/run``) the whole of CI passed 11 of 11 steps in 7
minutes 38 seconds, with recovery-function at 25 s. The machine was shared with the start of a release
run and with a whole sign-off run of the working folder, so the other steps ran a little slower than
alone (function 420 s, equiv 235 s, early 358 s).

Release 1.3 step
----------------

Release 1.3 adds grade-function, the lock, design and bench checks of signoff/txbf_1.3.toml on its
patched copy (``make copy-1.3``), whose bench runs at 833 ps; it starts once function has passed, with
four threads. In a clean clone of ab1707d (``CI=true HOME=(empty) bash .ci/run``) the whole of CI
passed 12 of 12 steps in 12 minutes 50 seconds, with grade-function at 40 s. The machine was shared
with a whole sign-off run of the working folder at six jobs, so the other steps ran slower than alone
(function 542 s, equiv 328 s, early 574 s).

A clean clone of a7d4125, with the release 1.3 records, passed 12 of 12 steps in 8 minutes 58 seconds,
beside two draws of the rule check at three jobs each (grade-function 30 s, early 412 s).

A clean clone of f263dce, with the whole-die rule check and the records of the release run of fee1b63,
passed 12 of 12 steps in 9 minutes 22 seconds on an idle machine (grade-function 34 s, early 432 s).

Release 1.4 steps
-----------------

Release 1.4 adds three steps. spare-function (the lock, design and bench checks of
signoff/txbf_1.4.toml on its patched copy, ``make copy-1.4``) starts once function has passed.
spare-place lays out the 1.4 netlist through global placement with its spare stage, and check-spares
then runs the floorplan check of 1.4, its self-test on the placed design of 1.4, the spare check and
the spare check's self-test. A clean clone of 45a749a (``CI=true HOME=(empty) bash .ci/run``) passed
15 of 15 steps in 8 minutes 37 seconds, beside the start of the release run of the same commit (its
synthesis and layouts at eight threads) and a sign-off run of two checks at two jobs.

========================== ========
Step                       Time (s)
========================== ========
model-tests                4
synth                      25
place                      88
check-floorplan            8
check-floorplan-selftest   65
spare-place                199
equiv                      229
check-spares               92
function                   429
grade-function             33
eco-bench-selftest         36
recovery-function          37
eco-function               38
spare-function             44
early                      395
========================== ========

A clean clone of 2daa132, with the whole-die rule check of 1.4 and the views of 1.1 and 1.0.1
recorded, passed 15 of 15 steps in 7 minutes 54 seconds on an idle machine (spare-function 35 s,
check-spares 83 s, early 357 s).

Release 1.4.1
-------------

Since 58767a6 CI places 1.4.1 instead of 1.4 (spare-place and check-spares read the copy, synthesis and
layout folders of 1.4.1), keeps the lock, design and bench checks of 1.4 (spare-function) and adds two
steps that wait for function: repair-function, the lock, design and bench checks of
signoff/txbf_1.4.1.toml on its patched copy, which also waits for spare-place since both write that
copy, and report-tail-selftest, the bench of 1.4.1 on the RTL of 1.4, which must fail in the run of the
aborts on the report-tail test and pass in every other run. A clean clone of 58767a6 (``CI=true
HOME=(empty) bash .ci/run``) passed 17 of 17 steps in 7 minutes 39 seconds, beside the layouts of 1.4
and 1.4.1 in the release run of the same commit (eight threads).

========================== ========
Step                       Time (s)
========================== ========
model-tests                4
synth                      21
place                      75
check-floorplan            6
check-floorplan-selftest   52
spare-place                183
equiv                      217
check-spares               79
early                      307
function                   412
grade-function             29
eco-bench-selftest         30
eco-function               30
recovery-function          30
spare-function             30
repair-function            38
report-tail-selftest       40
========================== ========

A clean clone of 88e9a6a, with the release records of 1.4.1, passed 17 of 17 steps in 8 minutes 29
seconds beside the draws of sign-off's rule check on the layout of 1.4.1 (two at a time, four jobs each); its slowest
steps were function (456 s) and early (380 s).

A clean clone of a1c6dc1, with the interface corrections of issue 35, passed 17 of 17 steps in 7
minutes 58 seconds beside one draw of sign-off's rule check (four jobs); its slowest steps were function
(426 s) and early (355 s).
