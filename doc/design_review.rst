txbf design review
==================

The plan was reviewed by reading, before design work, for ordinary operation, for limits, errors and mode
changes, and for its budgets (DR-1 to DR-12). A second reading of the plan against the requirements found
DR-13 to DR-16, and a review of the power-grid change against the requirements found DR-17 to DR-29. Each
row gives the failing case, the fix that the specification or the integration notes now carry (or the
answer where nothing was changed), and the test or run that covers it. A row is closed only when that test
or run has passed on the current RTL or layout.

The current layout is that of 0d4dda3, release 1.0.1, whose release run (``make signoff`` in a clean
checkout) ended in SIGNOFF PASS. Rows closed on an earlier layout name the run that closed them and the
release runs of 61efbbc (1.0) and 0d4dda3 (1.0.1) that passed after it. DR-30 came from the check of the
hand-off views of 1.0.

DR-31 to DR-37 come from a review of the release 1.1 ECO of 1d22bb6 (the plan, the RTL patch, the ECO
script, its make rules and its sign-off configuration). All were fixed before the release run of cfbb8c0,
whose results close them. The figures in them come from review runs on the routed database and sign-off
parasitics of the 0d4dda3 release run: the committed ECO script, the same script with only the fix of
DR-31, sign-off's frozen check on that result, a synthesis of the patched copy, and the bench on the
patched RTL with two probes added to a copy of it. Port timing, hold at the new gates and on the
pc_tvalid net, scan, register names and the internal readers of pc_tlast and pc_tuser were checked and
gave no row. In the run with the fix of DR-31 the new gates leave 127.8 ps of setup slack at the gated
ports at SS on the router's own extraction, and 91.9 ps of hold slack at FF.

DR-38 to DR-40 come from a review of the release 1.2 plan and its changes in da4950d (the plan, the RTL
patch of the stack, the settings and hooks of flow/1.2, the scan order script, the repair hooks, the
Makefile block, the sign-off configuration and the figures script). The review applied the patches with
make copy-1.2 and ran sign-off's lock, design and bench checks on the copy (design 14 of 14 and bench 16
of 16 items, with the throughput figures of 1.1). It read the trial layout of 1.2 in the main build area
without writing into it: the routed ECO database with the router's own SPEF, timed at SS, TT and FF in
the layout tool, the floorplan check on its DEF, make hold-report on it, and the logs of its flow and ECO.
The stage databases of that trial were rebuilt while they were read, so only the ECO database and its
own DEF, SPEF and logs are used here. The rest gave no row. The bank gate passes every access edge, and
no reader of the read data sees another value. The gate enables meet setup at SS by 566 ps or more and
hold at FF by 109 ps or more, the bank inputs keep at least 5.5 ps of hold at FF and 605 ps of setup at
SS, and the bank reads keep at least 210 ps of setup. The lockup latch of chain 0 keeps its two flops,
its cfg_clk leaf and its place beside the last cfg_clk flop. The cfg_clk root buffers still go in after
the bank move and the new order (ten in the trial), and the bank move touches core_clk nets only. The
floorplan check passes on the trial (eight chains of 3,082 flops, SLVT 12.9%, slice sites and port cells
in place), which has 2,546 hold buffers and 19,572 um2 of cells. On the correlation data of 1.1 the
4,502 endpoints within 15 ps of the flow's hold limit are at most 1.81 ps optimistic, and the trial's routed ECO
ended at +3.3 ps of hold in the flow after its route had left 33 ends under the margin (worst -12.6 ps at
u_csr.error_q[3]). The power grid settings are those of 1.1. The RTL, bench, constraints, layout scripts,
settings and sign-off configurations of 1.0.1 and 1.1 equal those of cfbb8c0, and the Makefile and make
include change for them only by optional arguments whose defaults are the old values. Not checked: the
gate-level runs, equivalence, mutants, the four-state and scan shift simulations of 1.2, its power and IR
drop, port timing on sign-off's parasitics, and sign-off's own timing of the trial.

DR-41 to DR-45 come from a review of the release 1.3 plan of ad86dda (the plan, the timing analysis of
1.2 at 833 ps, the record of the static drop of 1.2, the constraints of both modes, flow/1.3 with the
hooks of flow/1.2 that it reuses, signoff/txbf_1.3.toml and the Makefile block of the grade). The review
wrote the patched copy with make copy-1.3 and ran sign-off's lock, design and bench checks on it (design
14 of 14, bench 16 of 16 items, with the cycle counts of 1.2), then the copy's bench once more with
+period_ns=0.833 (workload and crossing runs). It timed the routed database of trial run 23 on the
parasitics that sign-off extracted from it, with sign-off's libraries, one corner and mode a run, ran
make clock-report and the floorplan check on it, and timed the routed database of 1.2 on its release
parasitics for comparison. It read the clock tree log of run 23 and, without writing into it, the
floorplan database and clock tree log of a layout with the settings of flow/1.3 that was running in the
main build area (r24). On run 23 the rest gave no row. Hold at FF is +1.9 ps at a port and +2.6 ps
between registers, with 1,228 endpoints under 10 ps against 1,236 in 1.2, so the SLVT share of 20.4%
(13.9% in 1.2) left the hold margins as they were, with 1,051 hold buffers in the trial. Each crossing gets
one core_clk period: cfg_clk to core_clk launches at the cfg_clk edge and captures 833 ps later (setup
+12.7 ps at SS, the worst path of the block, on u_csr.streams), core_clk to cfg_clk launches at the
core_clk edge between two cfg_clk edges (setup +165.6 ps), and hold is checked on the shared edge
(+11.7 and +7.2 ps at FF). The lockup latch of chain 0 opens on the falling cfg_clk edge at 833 ps and
its first core_clk flop captures at 1,666 ps in the func mode (setup +464.6 ps at SS, hold +18.4 ps at
FF, and +11.2 ps of hold into the latch), and in the shift mode it keeps 4,815.6 ps of setup and
5,018.4 ps of hold. The bank gate enables keep +490.4 ps of setup at SS and +104.8 ps of hold at FF,
the bank inputs +527.5 ps and +7.2 ps, and the bank reads +157.8 ps of setup. The port paths meet at
SS: feedback in +33.1 ps, pc_tready +33.5 ps, precoder out +44.6 ps, AXI4-Lite in +144.1 ps and out
+376.9 ps. The eight chains hold 3,082 flops each, as in 1.2 (24,656 flops in both), the cell area is
19,563 um2 and every slice flop sits at its site. The bench counts cycles, not ns: at 833 ps it gives
858.3 cycles a group, 110,596 sounding cycles and 126,520 in all, as at 941 ps, and the 150 us of a
sounding are 180,072 cycles at 833 ps, so the locked goal of 159,375 cycles is the stricter one. The
plan's power sum holds: 24.0 mW of bank allowance, 1.36 mW of leakage and 30.9 mW scaled by 941/833
give 60.3 mW, and 7,800 more SLVT cells add about 0.1 mW of leakage at the mean leakage per swapped cell
of the analysis of 1.2. The grid change works in the floorplan of r24: the VDD rail at y = 87.21 um has
a via stack to M5 every 5.4 um from x = 2.6 to 116.0 um (22 stacks, 8 in 1.2 with none from 40.4 to
83.6 um). The RTL, patches, bench, constraints, layout settings, hooks and sign-off configurations of
1.0.1, 1.1 and 1.2 equal those of 761a4a5, and the 1.2 own checks, port report and abstract check still
run in make signoff with the old SDC. Not checked: a layout, IR drop or power with the 1.3 settings, the
clock-pin slew with the cluster bound, gate-level runs, equivalence, mutants and the rule check.

DR-46 to DR-54 come from a review of the release 1.4 plan of 8df64fc (the plan, the RTL patch, flow/1.4
with the scripts that it calls, the hooks of 1.2 and 1.3 that it reuses, and the trial layouts in the
main build area, read without writing into them). The review ran sign-off's early check on the placed
DEF of the trial and its coverage check on the patched copy (3 of 3 items), and sign-off's structure,
equiv and rtl checks on a small design with an unloaded spare flop and gate on a tie cell and an SLVT
tie cell instantiated in the RTL, which passed. It recomputed the group area (2.041 um2) and the tie
cells' load (about 10 fF; TIELOx1 has no capacitance or fanout limit in Liberty), and found the chain
scripts (scan_stitch.tcl, scan_reorder.tcl, the chain check) unaffected, since they trace SDFH flops
only. The revision change was found to be metal-only, with each pair 0.16 to 1.78 um apart.

The rows closed by the release run of 942d308 passed again in that of fee1b63, which signed off all four
releases in one clean checkout with the lock compared and recorded the same figures (runs/signoff.rst).

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 6 7 32 26 15 14

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
     - State
   * - DR-1
     - high
     - The standard report puts all delta SNRs after all angle sets. A parser that reads the delta SNR of each
       group right after its angles takes group 1's angles as group 0's delta SNR, with the same length and
       no error.
     - The parser follows the standard order. V is written unscaled and a scaling pass rewrites each word
       once the delta SNR part has arrived.
     - Bench run with distinct delta SNRs in every group (snr_extremes), bit-exact against the model; model
       test of the wrong order.
     - closed: numerics run passes bit-exactly (80ff560)
   * - DR-2
     - high
     - An average SNR of 24.0 dB is 2^3 x 1.98, and 7 dB of delta SNR gives a mantissa of 4.44, outside
       [0.5, 4). At 30.25 dB with -8 dB the mantissa falls to 0.20.
     - Stack format with three integer bits. The stream exponent puts the average-SNR base in [1, 2), so the
       mantissa lies in [0.40, 4.48).
     - Bench run snr_extremes; model test that no stack write saturates over every SNR code.
     - closed: numerics run and model tests pass (80ff560)
   * - DR-3
     - high
     - A single reset with the AXI4-Lite input delay of 1,035 ps at cfg_clk, sampled by a core_clk register,
       misses setup by at least 122 ps. The behaviour of a reset of one domain alone was also undefined.
     - Two reset ports, core_rst_n and cfg_rst_n, each sampled only in its own domain, with the effect of
       each and its minimum length specified.
     - Bench reset run: each reset alone in mid-traffic at its minimum length, with an access in the first
       cycle after; timing of both ports at sign-off.
     - closed on the layout checks of 4aa700e: reset runs pass (80ff560, and the bench in the whole run
       of e155c83), and both ports meet setup and hold in every mode and corner (worst +20.3 ps and
       +9.5 ps). The release runs of 61efbbc and 0d4dda3 pass as well (runs/signoff.rst).
   * - DR-4
     - high
     - A synchronous reset never reaches a register behind a clock gate whose enable is low during reset, so
       a skid buffer count can wake up non-zero and raise pc_tvalid with garbage.
     - Every clock gate enable includes its domain's reset.
     - Four-state reset simulation (make reset-x and reset-x-netlist), and sign-off's gate-level runs from
       three random starts and all ones on the synthesized and final netlists.
     - closed on the netlists of e155c83: the four-state simulation passes on the RTL and the synthesized
       netlist (f0b0c59), with the cfg reset applied before the core's outputs are judged, and the
       gate-level runs pass 24 of 24 (runs/signoff_whole_1.txt). In the release runs of 61efbbc and
       0d4dda3 the gate-level runs pass 24 of 24, and the four-state simulation passes on their RTL and
       synthesized netlists (runs/signoff.rst).
   * - DR-5
     - high
     - After an ingest error the next station's report is parsed as the first of a new sounding and fails
       again. An abort with pc_tready low drops tvalid before the handshake and leaves a group without
       pc_tlast.
     - Ingest discards whole reports until the next arm. The output holds a valid beat until it is accepted
       and finishes the group. busy falls only when both streams are idle.
     - Bench runs with a malformed report followed by a good sounding, and aborts at random points under
       back-pressure, checked against the AXI4-Stream rules.
     - closed: errors and abort runs pass (80ff560)
   * - DR-6
     - medium
     - With a strong stream (lambda_k = lambda/65,536) and a condition number of 400 the solve saturates
       18-bit values without notice. With lambda = 0 and R_jj = x_j = 0 a saturated 1/r gives c = s = 0
       and wipes the row.
     - One block exponent per column and stage in the solve, a saturation status bit, and the identity
       rotation for r = 0, in the RTL and the model alike.
     - Bench runs lambda0_rank_deficient and ill_conditioned; model tests of the identity rotation.
     - closed: numerics run passes, saturation flagged for lambda = 0 (80ff560)
   * - DR-7
     - medium
     - Reports that arrive in another station order than SIZES abort a valid sounding.
     - The header carries the station index, and the bank base is the sum of Nc over the lower indices.
     - Bench run with reports in reverse station order, bit-exact against the model.
     - closed: sizes run passes (80ff560)
   * - DR-8
     - high
     - A 105 um hub holds about 7,060 um2 of cells (72%, 78 to 89% after growth) while eight 12 um bank
       channels are 11% full.
     - Facing bank pairs share four 14 um channels, and the hub grows to about 170 um (about 45%).
     - Trial placement: density and congestion maps and the legalisation displacement.
     - open: placed at 55.4% with the largest legalisation move 30.8 um, density and congestion maps
       in runs/ (layout record). Global routing overflows 78 tracks in the slice bands, on 525853e and
       4aa700e alike, which the router clears with no violation.
   * - DR-9
     - high
     - With three-stage multipliers a Newton step with five multiplies in series makes the coefficient
       recursion 18 to 20 cycles, over the 16 allowed.
     - The seed table gives y0 and y0^3/2, so the Newton step needs one multiply. The specification counts
       the recursion stage by stage (14 cycles).
     - Assertion in txbf_coef that the recursion completes within 16 cycles, active in every bench run.
     - closed: the assertion holds in every bench run (80ff560, and the whole run of e155c83), 14
       cycles measured
   * - DR-10
     - medium
     - Eight reconstructor multipliers need 21,500 to 25,000 cycles for two 8x4 stations, over the 20,000
       budget, and at three lanes the sounding exceeds 150 us.
     - Sixteen real multipliers, with the operation count in the specification.
     - The workload's sounding_total_cycles, held to 159,375 by a sign-off goal.
     - closed: 126,520 cycles in the workload run (80ff560)
   * - DR-11
     - high
     - The sounding-cycle goal passes sustained rates above 3,200/LANES cycles per group.
     - A goal on group_cycles x lanes of at most 3,200, beside the sounding and 150 us goals.
     - The workload run's figures, held by the goals.
     - closed: 858.3 x 3 = 2,575 in the workload run (80ff560)
   * - DR-12
     - low
     - A cell ceiling of 102,000 lets synthesis reach 153,000 cells, three times the plan.
     - None. The size target is met by choosing LANES, and the cell count is reported by unit.
     - Trial synthesis cell count by unit, in the run records and the README.
     - closed: 122,025 cells by unit (runs/synthesis.rst)
   * - DR-13
     - high
     - Arm and abort cross as toggles with a copy in the core. A reset of one domain alone after an odd
       number of commands leaves the toggle and the copy different, so the core arms or aborts on its own
       when the reset ends.
     - While either reset is low, and for one cfg_clk cycle after, the core loads its copies from the live
       toggles and issues no command. Writes are held off while the core is in reset.
     - Bench reset run: one arm, then each reset alone, checking that nothing is armed or aborted.
     - closed: crossing and reset runs pass (80ff560)
   * - DR-14
     - medium
     - core_clk and cfg_clk enter on separate ports. Timed with ideal coincident edges, a cfg-to-core path
       can be left with almost no hold slack, and 30 ps of skew between the SoC's branches breaks it. Chip
       timing with the block's Liberty model does not see these paths.
     - The integration notes set at most 20 ps of skew between the two clock ports, and the constraints add
       it to the setup and hold uncertainty between the clocks in both directions.
     - Sign-off timing in func with the inter-clock uncertainty.
     - closed on the layout checks of 4aa700e: func meets setup and hold at every corner with the
       uncertainty in place (worst over modes and corners +20.3 ps and +9.5 ps). The whole run on e155c83
       missed setup by 6.2 ps on a cfg_clk to core_clk path (u_csr.sizes_q[3] to u_csr.streams[2]),
       which the balanced trees of 525853e closed. The release runs of 61efbbc and 0d4dda3 pass as well
       (runs/signoff.rst).
   * - DR-15
     - high
     - After an abort, a report still queued in the MAC for the old sounding matches the next sounding's
       station index and Nc and is accepted, so the new precoders mix old and new channels without an error.
     - The header carries a sounding number, which software writes into CTRL with each arm. Ingest discards
       a report whose number differs.
     - Bench case stale_report.
     - closed: order run passes (80ff560)
   * - DR-16
     - medium
     - fb_tready was undefined between done and the next arm. A report presented then is taken with no
       sounding armed, and the next sounding waits for it forever.
     - fb_tready stays low after reset and after done until the next arm. It is high while unarmed only to
       discard reports after an error or abort.
     - Bench run with a report presented before the arm.
     - closed: order run passes (80ff560)
   * - DR-17
     - high
     - The feed was taken as 33 ideal points a rail on a 21.6 x 40 um array, on 2 um M9 straps, with no
       coordinate frame, bump technology, current or sensitivity. At a C4 or copper-pillar pitch (130 to
       180 um) only about three bumps fall on the block, so the SoC cannot honour the feed as stated.
     - The integration notes give the frame (the die's lower-left corner, as in the LEF), the assumed feed
       (fine-pitch bumps, or the SoC's grid above M9 tapping down at these points), about 3.4 mA a point
       on average, and the drop with a sparser feed: 3.11% on VDD and 2.91% on VSS with 6 points a rail.
     - Sign-off's ir check with the full feed and with the sparser one (``make ir-sparse``), on the layout
       of 4aa700e.
     - closed in the integration notes (Supplies and keep-outs). The current of the worst point is not
       given.
   * - DR-18
     - high
     - The requirements share the IR-drop limit between the levels, but the plan gave the block all 21 mV
       with ideal bumps. With a block share of 1.5% the planned grid (1.77%) fails.
     - The 3% of the nominal 0.7 V is the block's own share, with ideal supplies at the feed points. The
       drop of the SoC's grid, bumps and package adds to it, and the integration notes leave that to the
       SoC's budget. The block now takes 1.29% on VDD and 1.27% on VSS, within a 1.5% share too.
     - Sign-off's ir check.
     - closed on the layout checks of 4aa700e. The release runs of 61efbbc and 0d4dda3 pass as well
       (runs/signoff.rst).
   * - DR-19
     - medium
     - With the bank grid the planned worst VDD drop rose from 11.3 to 12.4 mV and moved from a bank into
       the logic, with no reason given. A rail that lost its connection near a bank halo would look the
       same.
     - On the re-laid block the worst point is in the logic at 9.03 mV (clkbuf_4_0__f_core_clk at 96.3,
       87.2 um), below the earlier 11.3 mV, and the worst bank sees 7.2 mV (B7, VDD). The connectivity
       check of the grid passes on both nets.
     - Sign-off's grid and ir checks.
     - closed on the layout checks of 4aa700e. The release runs of 61efbbc and 0d4dda3 pass as well
       (runs/signoff.rst).
   * - DR-20
     - medium
     - The feed points follow the M9 straps, so a change of the M9 pitch can move the feed and be taken
       for an effect of the grid. The strap widths and pitches came from trials, with no hand estimate,
       and one trial had no VSS figure.
     - Both layouts were fed at 33 points a rail, and the VDD points (x = 11.36 + 43.2k um) did not move,
       so the fall of the VDD drop from 4.47% to 1.29% is the grid's. The VSS points moved 3.2 um east.
       No hand estimate of the strap sizes was made.
     - Sign-off's ir check on 525853e (runs/signoff_layout_2.txt) and on 4aa700e.
     - open, as a note: the strap sizes rest on the solver alone.
   * - DR-21
     - medium
     - The bank grid takes 20% of M5 and 13% of M7, the only vertical layers over the banks, where about
       800 signals a channel pair leave northward. No track demand or overflow was shown after a route
       with the new grid.
     - None to the grid. The block was placed and routed again with it. Detailed routing ends with 0
       violations, and global routing overflows 78 tracks, as before the change.
     - The router's reports of the 4aa700e layout; sign-off's routing check.
     - closed on the layout checks of 4aa700e, with no figure of track demand per bank. The 78 tracks stay
       open under DR-8.
   * - DR-22
     - medium
     - The outer bank M5 strap lies within about 0.5 um of a bank's pin edge, over the M4 pins, and core M5
       straps can land in the channels, so pin access and the escapes on M3 and M4 may be blocked.
     - None to the grid. The router reaches every bank pin: 0 violations, and no open net.
     - The router's final report; sign-off's routing and macros checks.
     - closed on the layout checks of 4aa700e. The release runs of 61efbbc and 0d4dda3 pass as well
       (runs/signoff.rst).
   * - DR-23
     - medium
     - About 0.5 mA in each M6 segment beside a bank's M7 riser is roughly 2 to 3 MA/cm2 at an ASAP7-like
       M6 thickness, at or above typical DC limits at 100 C, and the grid has no electromigration check.
     - None. The PDK gives no EM rules and sign-off does not judge current density. Its drop analysis
       writes the current of every grid segment, against which an assumed limit could be checked.
     - None.
     - open, as a note.
   * - DR-24
     - medium
     - The 2.0 um M8 and M9 straps, the V7 arrays and V8 arrays of about 17 x 17 cuts may break the
       deck's width, wide-spacing, density or array rules, and no rule check of the grid was shown.
     - The cut pitch of the V6 and V8 arrays is set in the grid script, where the default arrays broke
       the cut spacing. The rest is left to sign-off's rule check.
     - Sign-off's drc check.
     - closed: the drc check of the release runs of 61efbbc and 0d4dda3 finds no violation in its 125
       windows, nor do the draws with seeds 2 and 3 on either layout (runs/signoff.rst).
       The windows are a sample, so rules are not checked over the whole grid.
   * - DR-25
     - medium
     - Clock gating throughout and eight banks read in the same cycle make large current steps at 1.0625
       GHz, and the plan has no dynamic drop check and no decap budget.
     - Decap cells (DECAPx1 to DECAPx10) stand in the fill of the free sites. The dynamic drop is not
       analysed.
     - None.
     - open: dynamic drop not analysed.
   * - DR-26
     - medium
     - The drop rests on the SRAMs' abstract power plus 3.0 mW each, not marked as an estimate. The plan
       gave "about 6.0 mW" and "3.0 mW for each SRAM" side by side, and no corner or activity for the
       79 mW.
     - Sign-off takes the power at its typical corner, in func, with the activity of the bench's
       sustained workload, and counts each bank at its Liberty power plus 3.0 mW (about 6.0 mW in
       all). The specification and the integration notes mark the SRAM power and the drop as estimates.
       Scan shift is not analysed.
     - Sign-off's power check (78.8 mW on 61efbbc, 79.6 mW on 0d4dda3).
     - closed on the layout checks of 4aa700e, without a sensitivity to the SRAM current. The release runs
       of 61efbbc and 0d4dda3 pass as well (runs/signoff.rst).
   * - DR-27
     - low
     - The plan called every pitch a whole number of rows, which is false for M9 (53.3 rows) and the bank
       M7 (31.0 rows), and "110 M4 rails a rail" at 0.768 um left the pitch unclear.
     - The specification (Power grid) says that the pitches of M5 to M8 are whole rows and that M9
       follows the bump array, and gives 110 M4 rails for each net at a pitch of 0.768 um.
     - Reading of the specification.
     - closed
   * - DR-28
     - medium
     - The feed is written again from the routed DEF, so a moved strap moves the SoC's requirement without
       notice. No alignment or orientation was given, and under MY every VDD column falls about 1.06 um
       from its strap's centre, just off the 2.0 um strap.
     - The integration notes fix the 33 + 33 points in the die frame, the alignment to the bump array and
       the orientations R0 and MX. scripts/gen_supply_points.py stops when no strap of the rail lies
       under a column.
     - make supply-points, seen to fail on the layout of 525853e ("no VSS strap under the bump column at
       x = 32.960 um"); the orientations computed from the straps of the routed DEF.
     - closed. The script starts its columns at the first VDD strap, so a shift of the whole M9 grid
       would still move the points with it.
   * - DR-29
     - low
     - M8 and M9 are 37% and 28% supply straps, and the plan did not say whether the SoC may route over the
       block in the gaps.
     - It may not. The abstract blocks M1 to M9 over the whole die, and the integration notes forbid any
       wire of the SoC's own over the block.
     - The LEF abstract of make views (runs/views.rst).
     - closed in the integration notes
   * - DR-30
     - medium
     - The hand-off views of 61efbbc put the output of pc_tuser[6] 80 to 87 ps earlier than sign-off at
       every corner. Its output buffer stood 161 um from the pin, so 28.2 fF of wire hung on the port net
       and the models' load axis started there; a top applying the SDC's 4 fF read an extrapolated delay.
       116 of 321 port buffers stood more than 10 um from their pins.
     - Every port's one cell is placed next to its pin after detailed placement, fixed, and its port net
       kept from repair (flow/port_buffers.tcl).
     - make check-floorplan and make check-routed (every cell on a port net within 10 um of its pin, seen
       to fail on the placed design of 61efbbc and in the floorplan self-test), and the check of make
       views.
     - closed on 0d4dda3: 380 of 380 within 10 um after placement and after routing, and the views pass
       their check at SS, TT and FF (runs/views.rst)
   * - DR-31
     - high
     - The ECO script stops at its first gate. Every port buffer is dont_touch (flow/port_buffers.tcl), and
       the database refuses to disconnect the input of output379, the buffer of pc_tlast. Run on the routed
       database of 0d4dda3, the script ends there and writes no database, so release 1.1 has no layout.
     - Clear dont_touch on each port buffer just around the reconnection of its input and set it again after,
       so that repair still leaves the buffer and its port net alone.
     - To be covered by make eco-idle of the release 1.1 runs (eleven gates reported, then the final timing),
       and by make check-routed on its database (every cell on a port net within 10 um of its pin).
     - closed: the release run of cfbb8c0 placed and routed all eleven gates (runs/eco_1.1.rst), and make
       check-routed on its database found 380 of 380 port cells within 10 um
   * - DR-32
     - high
     - The bench patch is missing. The Makefile names eco/txbf_1.1_bench.patch among the patches, which does
       not exist, so make eco-copy stops with no rule for it, and with it eco-synth and the whole 1.1
       sign-off, whose design is the patched copy. Without it nothing tests the new idle values either. With
       the RTL patch alone, the 1.1 configuration passes design and bench (16 of 16 items). A mutant that
       holds the pc_tvalid term of pc_tlast at one behaves as 1.0.1, which passes every run of the present
       bench. A probe of the monitor as the plan describes it counts no offending cycle on the patched RTL
       (stress seed 11, reset_both seed 15) and 14,993 on 1.0.1 in the stress run, 263 of them with pc_tlast
       high.
     - Commit the monitor as eco/txbf_1.1_bench.patch, in the bench's own reset tracking, so that it joins
       every run without adding one (the bench has twelve, the most allowed).
     - To be covered by make eco-copy and the bench and mutants checks of the release 1.1 runs, with the
       patched bench seen to fail once on the 1.0.1 RTL.
     - closed: the monitor is eco/txbf_1.1_bench.patch; bench 16 of 16 on the patched copy in the release run
       of cfbb8c0, and make eco-bench-selftest (in CI) fails it on the 1.0.1 RTL through the monitor alone
       (runs/eco_1.1_bench.rst)
   * - DR-33
     - high
     - make eco-synth calls itself. With VARIANT=1.1 the copy's netlist and the generic netlist are the same
       target (build/flow/synth_1.1/txbf.v). The later rule's recipe wins, so the inner make synth runs the
       ECO recipe again with the copy's paths prefixed twice, and stops on
       build/eco/1.1/build/eco/1.1/rtl/txbf_tables_pkg.sv. Seen with ECO_PATCHES set to the RTL patch alone,
       to step past DR-32. files.synth of the 1.1 configuration is never written, so its size, equiv and
       gatesim checks cannot run.
     - Synthesize the copy into a folder that no VARIANT can name, with the synthesis call itself rather than
       a recursive make synth, and point files.synth there.
     - To be covered by make eco-synth in a clean checkout and by the size and equiv checks of the release 1.1
       runs.
     - closed: make eco-synth synthesizes into build/flow/synth_eco_1.1; size and equiv pass in the release
       run of cfbb8c0
   * - DR-34
     - high
     - make signoff does not reach release 1.1. Its target depends on the 1.0.1 ECO only and runs
       signoff/txbf.toml only (make -n signoff lists no step of base_1.1 and no run of signoff/txbf_1.1.toml).
       The plan's own checks on the ECO database are not wired either. check-routed and route-report are fixed
       to the 1.0.1 ECO's results and reset-x to the unpatched RTL, and no target runs the own checks on the
       1.1 database. The requirements want make signoff to rebuild every level to GDS, ECOs included, and run
       the command and those scripts. runs/signoff.csv has no rows for txbf_1.1, so its first run needs
       ``--record``.
     - Make signoff depend on the 1.1 database and the copy's synthesis, run the own checks with the ECO's
       results and the patched copy, then the sign-off command on signoff/txbf_1.1.toml with ``--record``.
     - To be covered by the release 1.1 run of make signoff in a clean checkout, which must end in SIGNOFF
       PASS for both configurations.
     - closed: make signoff of cfbb8c0 built both releases and ended in SIGNOFF PASS for txbf and txbf_1.1,
       with the own checks on both databases (runs/signoff.rst)
   * - DR-35
     - medium
     - The repair step changes far more than the eleven gates. With DR-31 fixed, the routed gates meet every
       corner before repair (setup +5.1 ps, hold +9.8 ps on the router's extraction), yet the repair hook of
       the 1.0.1 ECO pads 710 endpoints that meet hold narrowly. It resizes 337 cells (336 for hold, 1 for
       setup), adds 273 HB1xp67 hold buffers, removes the wires of 941 nets and leaves 678 nets of 1.0.1 with
       new wiring, 4 of them clock nets (clknet_0_u_tri__00518_ among them). This contradicts the plan's
       "nothing else is disconnected" and "the other wires loaded as they are". Sign-off's frozen check still
       passes on that result (cells_added 284, cells_resized 337, cells_removed 0, cells_moved 0,
       nets_rerouted 960), because fill is not counted and the goals bound only moved and removed cells.
     - Repair only endpoints that fail, with a hold margin just under zero, in the ECO script. Add goals on
       cells_added (11 unless a failing endpoint needs more, with the reason) and cells_resized (0), and say
       in the plan what the repair may touch.
     - To be covered by the frozen figures and goals of the release 1.1 sign-off run, and the ECO log's repair
       counts in its run record.
     - closed: the ECO repairs only failing endpoints; in the release run of cfbb8c0 it repaired nothing, and
       the frozen goals pass with 11 added, 0 moved, removed or resized (runs/eco_1.1.rst)
   * - DR-36
     - low
     - The plan says that pc_tlast and pc_tuser are low from the first core_clk edge of a reset on. The output
       stage is reset from core_rst_n registered once (txbf specification, Clocks and resets), so count_q, and
       with it all three outputs, clears only at the second edge. On the patched RTL, in reset_both seed 15 at
       core cycle 1564, the cycle after the first edge with core_rst_n low shows pc_tvalid 1, pc_tready 0,
       pc_tlast 1 and pc_tuser 004. The interface table holds, since it speaks only of cycles with pc_tvalid
       low. The Resets table of the interface says that a core reset holds pc_tvalid low without this
       one-cycle delay, which is 1.0.1 behaviour.
     - Say in the ECO plan that the outputs are low from the second edge of a core reset, and in the Resets
       table of the interface that pc_tvalid falls one cycle after the first edge with core_rst_n low. The
       monitor keeps the plan's condition on pc_tvalid.
     - To be covered by the bench runs of the release 1.1 runs with the monitor of DR-32, whose reset checks
       start at the third edge as they do now.
     - closed: plan and interface corrected in cfbb8c0; the bench's reset checks pass in every run
       of the release run of cfbb8c0
   * - DR-37
     - low
     - The ECO edits a setting of the frozen design. ECO_GATE_CELL was added to flow/config.mk, on which the
       1.0.1 floorplan depends, so a build area of 0d4dda3 brought up to this commit rebuilds 1.0.1 from its
       floorplan before the ECO. In a copy of the tree with its results touched in order, make -n eco-idle
       lists only base_1.1 steps while flow/config.mk is older than the results, and the floorplan, placement,
       tree, routing and the 1.0.1 ECO again once it is newer. The requirements keep the frozen design's RTL
       and scripts as they are.
     - Pass ECO_GATE_CELL to the ECO script through the environment of the eco-idle rule, as ECO_SPEF_DIR is
       passed, and leave flow/config.mk as in 1.0.1.
     - To be covered by make -n eco-idle on the build area of the release 1.1 run, which must list no step of
       the 1.0.1 layout.
     - closed: flow/config.mk equals that of 0d4dda3, and the release run of cfbb8c0 rebuilt 1.0.1 with
       figures equal to the byte to its own release run
   * - DR-38
     - medium
     - The bank clock move breaks the clock-pin slew limit of 60 ps where nothing measures it. In the trial
       the gates of B4 to B7 went one level up, onto clknet_4_4__f_core_clk, whose BUFx12f driver stands at
       x = 323.8 um while the gates stand at x = 389.0 to 448.5 um. On the trial ECO database and its SPEF
       at TT their CLK pins see 63.7, 68.4, 75.2 and 76.2 ps (61.8 to 75.6 ps at FF), the only 4 of 2,322
       clock gate pins over 60 ps. make clock-report reads register and SRAM clock pins only and gives
       27.4 ps on the same database, which is the figure that release_figures.py judges. One level is also
       a coarse step: at the tree stage B4 and B5 lead the mean register by 61 and 57 ps instead of 40, and
       B0 to B3 were not moved, since they already led by 42 to 44 ps.
     - A gate now joins a tree net only where that net's driver stands within 30 um of it
       (TXBF_BANK_CLOCK_REACH), so B0, B1 and B4 to B7 stay on their own nets and B2 and B3 move one level.
       make clock-report now reads the CLK pins of the clock gates as well: it fails on the trial database
       (102.2 ps at the gate of B7 on the flow's estimate) and gives 54.7 ps on that of 1.1.
     - make clock-report on the 1.2 database: 43.3 ps at a clock gate of u_out (run 22).
     - closed by the release run of 761a4a5
   * - DR-39
     - medium
     - Release 1.2 is in neither CI nor make signoff. Of the ten CI steps only eco-function reads a patched
       copy, that of 1.1, so the stack patch of 1.2 lands on every commit with no lock, design or bench
       check. make signoff builds and signs off 1.0.1 and 1.1 only. No target runs the own checks on the
       1.2 database (check-routed, scan-sim, reset-x on the copy and reset-x-netlist on its synthesis,
       clock-report, port-report, abstract-check), and no target calls scripts/release_figures.py, although
       the plan names all of them as the checks of 1.2. On the copy, lock, design and bench pass (14 of 14
       and 16 of 16 items), so nothing fails yet, but nothing runs them either.
     - CI step recovery-function (lock, design and bench of signoff/txbf_1.2.toml on make copy-1.2).
       make signoff builds layout-1.2 and synth-1.2, runs own-checks-1.2 (floorplan and routed checks,
       shift and reset simulations, clock and route reports, figures-1.2), sign-off of txbf_1.2 with
       ``--record``, then the port report and the abstract check against 1.1.
     - make own-checks-1.2 on run 22 (all passed but the overflow figure, which is pending); the release
       run of make signoff.
     - closed by the release run of 761a4a5
   * - DR-40
     - low
     - The scan order prices a hop by the difference of the mean clock latencies of its two flops, which is
       not the skew that the hold check sees. On the trial ECO database every one of the 978 repaired scan
       hops joins flops on different leaf nets (none on one leaf). Their mean latencies at FF differ by a
       median of +0.9 ps (5th to 95th percentile -5.1 to +7.2 ps), which the walk takes as almost free,
       while the hold check sees a median skew of 18.7 ps (11.5 to 28.2 ps) at the same hops, from the 5%
       early and late derates on the clock paths below their common point, net of CRPR. The walk crosses
       between leaf nets at 9,065 of 24,647 hops, with the scan flops on 3,061 leaf nets. The plan's
       reason, that a near hop between flops of equal latency needs no hold delay, holds only within a leaf.
     - The walk now charges a change of clock leaf net 10 um of wire (TXBF_SCAN_LEAF_PENALTY) besides the
       late-capture price, so the flops of one leaf are walked together.
     - Run 22: 2,005 hold buffers in all, against 2,546 in run 18 without the leaf price.
     - closed by the release run of 761a4a5
   * - DR-41
     - high
     - The patched copy of 1.3 keeps the clocks of design.json, 0.941 and 1.882 ns, so sign-off runs the
       bench and the power workload at 941 ps while the func SDC signs off 833 ps. In the review's bench
       check every run took +period_ns=0.941 ("the runs applied 0.941 ns"), and the activity run of the
       trial's power check did the same (core_clk at 2.1254e9 transitions a second, 1.0627 GHz). The power
       check compares the workload's period with the func SDC's (in 1.2: "runs core_clk at 0.941 ns, and
       the mode func signs it off at 0.941 ns"), within 1%, so in the release run of 1.3 it fails by 13%
       and txbf_1.3 cannot pass. Were it to pass, the 68.0 mW goal and the static drop would be judged at
       the power of 1.0625 GHz, about 4 mW under that of 1.2 GHz. The trial's power check did not finish,
       so the plan's 61 mW is not a measured figure.
     - make copy-1.3 writes core_clk 0.833 ns and cfg_clk 1.666 ns (period_ns and target_ns), the
       settings and SDC of 1.3, and +period_ns=0.833 on every run of the bench into the copy's
       design.json (scripts/eco_copy.py --clock, --plusarg, --flow-config and --flow-sdc). The bench
       itself is unchanged.
     - grade-function in CI (bench items clock/core_clk and clock/cfg_clk at 0.833 and 1.666 ns); the
       power check's items period/core_clk and period/cfg_clk and the power goal in the release run.
     - closed by the release run of 942d308 (bench 16 of 16 items at 0.833 ns, power check at 833 ps)
   * - DR-42
     - medium
     - make check-floorplan-1.3 fails on every layout of 1.3, and with it own-checks-1.3 and make signoff.
       The routing layer item reads MAX_ROUTING_LAYER from the named settings file only, and
       flow/1.3/config.mk takes it from flow/1.2/config.mk by include. On the routed DEF of run 23 with
       flow/1.3/config.mk it gives "FAIL routing_layers: top signal layer None, 0 pins and 0 nets above
       M7", and with flow/1.2/config.mk every item passes (eight chains of 3,082 flops, SLVT 20.4%, 4,707
       of 4,707 slice flops at their sites, 380 port cells within 10 um).
     - flow/1.3/config.mk states MIN_ROUTING_LAYER and MAX_ROUTING_LAYER, as flow/1.2/config.mk does.
     - make check-floorplan-1.3 on the 1.3 layout, and a case of the floorplan self-test whose settings
       file includes the one that sets the layer.
     - closed by the release run of 942d308 (own checks of 1.3 passed)
   * - DR-43
     - medium
     - A skew bound of 60 ps at SS does not give at most 40 ps at TT. On sign-off's parasitics of run 23
       the same tree spreads its register clock pins over 62.3 ps at SS and 48.1 ps at TT (0.77), and
       that of 1.2 over 52.5 and 38.8 ps (0.74), so a tree at the bound reads 44 to 46 ps at TT. make
       clock-report, whose figure release_figures.py judges, reads 52.3 ps at TT on run 23 with placement
       estimates, 0.84 of the SS spread, which would put a tree at the bound near 50 ps. The builder also
       passes trees beyond the bound: in the clock tree log of r24, with the settings of flow/1.3, "The
       tree of core_clk has a skew of 50.3 ps, and routing may add 27.8 ps. That passes -max_skew." and
       "By the timer the registers of core_clk lie 104.7 ps apart ... That passes -max_skew."
     - The bound stays at 60 ps, because the tree that it gave measures less at TT than the ratio
       predicts: make clock-report reads 35.9 ps in run 24 and 33.9 ps in run 25 on the routed
       databases, against 52.3 ps in run 23 without the bound. figures-1.3 judges the figure on each
       routed database.
     - make clock-report on the clock tree and routed databases of 1.3; figures-1.3 with --max-skew 40.
     - answered by runs 24 and 25; 33.9 ps in the release run of 942d308
   * - DR-44
     - low
     - The budget of core_rst_n, scan_en, scan_in and scan_out moves from 376.4 ps to 333.2 ps, since the
       SDC takes 40% of the core period, while the plan says that every other budget stands, the SDC's
       comment says "as at the abutments" (which stay at 376 ps, 45.1% of 833 ps), and the integration
       notes give 376.4 ps and the interface 941 ps. A SoC that keeps the budget of 1.2 and delivers
       core_rst_n 376.4 ps after the mean clock arrival is 43.2 ps outside what 1.3 is closed for.
       The paths have room for the old figure: on run 23 at SS core_rst_n keeps +249.9 ps, scan_in
       +232.5 ps and scan_out +125.3 ps with 333.2 ps, so +206.7, +189.3 and +82.1 ps with 376.4 ps.
     - The SDC keeps the specification's rule of 40% of the core period. The plan (Port budgets) and the
       integration notes state 333.2 ps for 1.3 and 376.4 ps for 1.2, so the SoC applies the budget of
       the grade that it places.
     - Sign-off's sdc and slack checks of 1.3; the port table of the integration notes for 1.3.
     - closed: the plan and the integration notes state 333.2 ps for 1.3
   * - DR-45
     - low
     - make views no longer writes the views of 1.2. It now builds the layout of 1.3 and writes its views
       into build/views, and 1.2 moved to make views-1.2 (build/views_1.2), while the README, for the
       current release 1.2, still says that make views writes the hand-off views of 1.2. Following it
       rebuilds a 1.3 layout and hands out 1.3 views under the name of 1.2.
     - The README names make views for the views of 1.3 and make views-1.2 for those of 1.2.
     - Reading of the README against the Makefile.
     - closed with the README of release 1.3
   * - DR-46
     - high
     - flow/1.4/spare_clocks.tcl asked the timer for a pin's clocks with get_clocks -of_objects, which
       the layout tool rejects: the trial's clock tree step stopped with STA-0562 after the bank clocks.
     - The script finds each leaf's clock by following the net through buffers and clock gates to its
       port.
     - make cts-1.4 reaches "Spare flops on the tree".
     - closed by the layout of 1.4 in the release run of 45a749a
   * - DR-47
     - high
     - The shift simulation (scripts/scan_shift_sim.py) fails on any sequential cell that is on no chain,
       and reported "230 sequential cells on no chain" on the routed trial, so the plan's claim that
       the shift simulation is that of a design without spares was wrong.
     - scan_shift_sim.py takes --unscanned PATTERN COUNT: cells that match stand off the chains on
       purpose, and their number must be the stage's (two flops a group), so that a scan flop that drops
       off a chain still fails it.
     - make scan-sim on the routed netlist of 1.4 (own checks of 1.4).
     - closed by the own checks of 1.4 in the release run of 45a749a
   * - DR-48
     - medium
     - The spare flops' clock pins were left open from global placement until the tree was built, so
       sign-off's early run on the placed DEF failed constrained ("230 register clock pins have no
       clock") in both modes.
     - The stage hangs the spare flops on the core_clk port; a PRE_CTS_TCL hook takes them off before
       the tree is built, and spare_clocks.tcl joins them to leaves after it.
     - The spare check (inputs) on the placed and routed DEF; sign-off's constrained check of 1.4.
     - closed by the release run of 45a749a
   * - DR-49
     - medium
     - The stage wrote the cell names with Tcl's list quoting, which put names holding \[ or $ in braces,
       so the place finder missed 3,228 of the 12,521 cells of the control units. After detailed
       placement 85 of them lay more than 15 um from every group centre (worst 23.9 um,
       u_ingest.stream_exp[30]).
     - The dump is tab-separated with the names as the database gives them.
     - The place finder's count of control cells in the layout log; the spare check's reach.
     - closed by the layout of 1.4 in the release run of 45a749a
   * - DR-50
     - medium
     - The crowding rule never acted: the densest candidate that the trial could take filled 0.734 of its
       window, under the 0.80 threshold, eleven groups stood within 10 um of the cells that held 67 of
       the 103 overflow tracks of 1.3, and the limit of 1.4 is 104 tracks. The plan also said that the
       cover reaches the middle of the triangular array from its edges, which it does not (25.4 and
       26.6 um against 25).
     - The threshold is 0.60, and the plan says that groups stand inside the array's box where the cover
       needs them.
     - Global-route overflow of 1.4 (figures-1.4, at most 104 tracks).
     - closed by figures-1.4 in the release run of 45a749a (77 tracks)
   * - DR-51
     - medium
     - 81% of the flops are behind clock gates of the RTL and u_csr runs mostly on cfg_clk, so spare flops
       joined to the nearest core_clk register mostly land on gated core_clk leaves, and a fix that needs
       a free-running or a cfg_clk flop must also move the clock pin.
     - A spare flop joins the leaf of core_clk or cfg_clk whose driver is nearest, a gated leaf counted
       20 um farther. The spare map names each spare's leaf net, and the qualification trial moves one
       spare flop's clock by metal.
     - The spare check (clock pins on the core_clk or cfg_clk tree, with the count behind a gate); the
       qualification trial.
     - closed by the spare check of the release run of 45a749a; the trial is recorded in runs/
   * - DR-52
     - low
     - The blockage cut left 20 blockages where the floorplan check asks for 4 (its channels item failed),
       and cutting whole row bands let 109 other cells into the channel's middle.
     - Each cut is the box of the group alone, and the floorplan check judges a channel over the joint box
       of its blockages, with every cell in it. Since 4bb7dc4 that box must span the banks' height and
       every point of it without a blockage must lie in a spare group, since a lost piece had gone
       unseen (runs/release_1.4.rst).
     - make check-floorplan-1.4 and check-routed on 1.4; make check-floorplan-selftest-1.4.
     - closed by the own checks of 1.4 in the release run of 45a749a
   * - DR-53
     - low
     - Only the revision tie cells were dont_touch; their nets and the read-mux gates that they feed were
       not, and the ties stayed PLACED while repair rebuilt logic cones in the same stage.
     - The nets and their loads are dont_touch, and the ties are fixed (FIRM) after detailed placement.
     - The spare check's revision item on the routed DEF (each tie driving its read-mux pins, paired
       within 5 um).
     - closed by the spare check of the release run of 45a749a
   * - DR-54
     - low
     - Figures of the plan were wrong: a group has 33 tied inputs (18 and 15 on its two ties), the trial
       had 115 groups, 2,070 cells and 234.7 um2, and a spare flop's clock pin draws about 1 uW at
       1.2 GHz (0.24 mW for 230), so the cost is more than leakage.
     - The plan gives the figures of the release run and the clock power of the spare flops.
     - Reading of the plan against the spare check's figures.
     - closed with the plan of the release run of 45a749a
