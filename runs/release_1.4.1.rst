Release 1.4.1 layout runs
=========================

Release 1.4.1 is release 1.4 with two repairs: the ingest discards the rest of a report that the MAC
is still sending when a sounding is armed, and scan_en is timed in the shift mode. The first is an RTL
patch on the copy of 1.4 (eco/txbf_1.4.1_rtl.patch), the second a change of the shift SDC. The block
was synthesized and laid out again by the rules, settings and hooks of 1.4 in its footprint, with the
spare groups placed again by the same queries. Runs 29 and 30 are those layouts, at ``THREADS=8``.

The report tail
---------------

In 1.4 the ingest pops every beat in its stopped state without noting fb_tlast, and an arm always
starts the parser at a header. busy falls about 30 core cycles after an abort or an error, while a
report of an 8x4 station is 738 beats, so an arm made as soon as busy reads 0 usually finds the MAC
inside a report. Its next body beat was then taken as a header whenever bits 15:8 held the new sounding
number and the station and Nc fields fitted, about once in 256 arms. The mend is one register,
report_open, that follows every beat the ingest takes in any state (set by a beat without fb_tlast,
cleared by one with it), and an arm with a report open starts the parser in its discard state, which
passes over beats up to the next fb_tlast.

The bench's report-tail test (eco/txbf_1.4.1_bench.patch, run with the aborts because the bench has
twelve runs at most) stops a sounding of ill_conditioned inside its first report in three ways (an
abort while the MAC pauses, error 1 on that report's header, error 4 from one group in SIZES), arms
sizes_k2 once STATUS.armed can be read, and resumes the old report with its next beat made a valid
header of the new sounding, once with 42 old body beats against a new body of 21 and once with 21. On
the RTL of 1.4 (``make report-tail-selftest``) the run of the aborts fails and every other run passes::

  fail run/test=abort,seed=12,period_ns=0.833: BENCH FAIL abort: core cycle 69848: report tail after
  abort with 42 old body beats for a body of 21: new sounding ended with STATUS 00000040, 65 of 65
  feedback beats taken, 0 of 12 precoder beats, 0 unlike the model

With equal lengths the old sounding's angles went through: STATUS 00000002 (done, no error) with 12 of
12 precoder beats unlike the model. On the mended copy all six cases end with done and the model's
beats::

  report tail after abort with 42 old body beats for a body of 21: 65 feedback and 12 precoder beats, status 00000002
  report tail after error 4 with 21 old body beats for a body of 21: 44 feedback and 12 precoder beats, status 00000002

scan_en in the shift mode
-------------------------

Until 1.4 the func SDCs held scan_en at 0 and the shift SDC at 1, so no mode timed it, and the layout
constraints false-path it. With the shift SDC's case analysis taken out, sign-off's slack check on the
routed database of 1.4 passed all 36 items (setup +14.7 ps, hold +2.3 ps overall, both from the func
mode as before). scan_en reaches 26,994 endpoints there, every scan flop's SE pin (24,656), every
clock gate's test pin (2,322) and the ce and we pins of the eight banks, with setup +5,049.9 ps at SS
and hold +103.2 ps at FF. Nothing needed repair, so the flow keeps its false path, whose comment now
names the mode that times the paths.

On 1.4.1 ``make scan-en-report`` (scripts/scan_en_timing.tcl), run in the checkout of the release run
of 640ad9f on that run's parasitics, finds every one of those pins reached from scan_en:

============== ======= ================== ==================
Endpoints      Pins    Setup at SS, ps    Hold at FF, ps
============== ======= ================== ==================
scan flop SE   24,657  +5,413.0           +46.9
clock gate SE  2,322   +5,119.8           +90.8
bank ce_in     8       +5,054.5           +91.4
bank we_in     8       +5,068.4           +92.9
============== ======= ================== ==================

``make scan-en-selftest`` reads the func SDC instead, which holds scan_en low, and the report fails as
it must ('a pin not reached from scan_en'). The report reads the project's cell libraries, not
sign-off's copies; with those the worst hold at FF is +41.5 ps.

Runs 29 and 30
--------------

Run 29 stopped in the clock tree stage::

  [ERROR FLW-0923] Scan chain 5 ends at u_ingest.field_value\[3\]$_DFF_P_

Placement repair had put a hold buffer (HB1xp67) between the last flop of chain 5 and scan_out[5], and
the scan reorder's walk to the port followed buffers and inverters only. df757d6 has it follow hold
buffers too, as the walk back from each scan input did. The layout of 1.4 built with the new script
has the MD5 sum of its release run (054b88f7...).

Run 30 reached GDS, and the release runs of 58767a6 and 640ad9f repeated it to the MD5 sum of the routed
DEF (9998f5ab...). Against run 28, the layout of 1.4:

================================ =============== ===============
Figure                           1.4 (run 28)    1.4.1 (run 30)
================================ =============== ===============
synthesized cells                104,137         104,651
spare groups                     122             129
hold buffers                     1,654           787
global-route overflow, tracks    77              108
core_clk skew at TT, ps          43.9            39.1
clock-pin slew at TT, ps         58.5            51.4
================================ =============== ===============

The skew now meets its target of 40 ps, while the overflow misses its 104 tracks: 83 of the 108 lie
between x = 200 and 250 um in the triangular array, mostly horizontal, on the cuts through its slice
rows that hold the overflow of 1.2 (runs/release_1.2.rst). In 1.4 a variant of run 28 with only the
early leaves left alone gave 111 tracks, so the figure moves by some 30 tracks with the placement. No
attempt was made on 1.4.1; signoff/pending lists it. Detailed routing ends with 0 violations.

Sign-off of the release run of 640ad9f (runs/signoff.rst) against that of 1.4:

================================ =============== ===============
Figure                           1.4             1.4.1
================================ =============== ===============
setup, all modes and corners     +14.7 ps        +16.0 ps
hold, all modes and corners      +2.3 ps         +2.5 ps
power at TT on the workload      60.8 mW         60.5 mW
cell area with the spares        19,990 um2      19,775 um2
static IR drop, VDD and VSS      1.29%, 1.26%    1.30%, 1.27%
mutants, all and control         29/30, 17/20    28/30, 17/20
pc_tlast, pc_tuser at SS         +108.4 ps       +57.1 ps
================================ =============== ===============

The five mutants that survive in 1.4.1 (15, 18, 93, 94 and 97) are the five that the project has
listed since 1.0.1 (runs/function.rst); none lies in the ingest. Sign-off now times 132,940 endpoints
against 105,940 in 1.4 and counts one exception against two, since the shift mode no longer holds
scan_en by case analysis.
