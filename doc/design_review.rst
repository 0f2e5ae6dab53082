txbf design review
==================

The plan was reviewed by reading, before design work, for ordinary operation, for limits, errors and mode
changes, and for its budgets (DR-1 to DR-12). A second reading of the plan against the requirements found
DR-13 to DR-16. Each row gives the failing case, the fix that the specification now carries, and the test
or run that covers it. A row is closed only when that test or run has passed on the current RTL or layout.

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
     - open: reset runs pass (80ff560), sign-off timing not run yet
   * - DR-4
     - high
     - A synchronous reset never reaches a register behind a clock gate whose enable is low during reset, so
       a skid buffer count can wake up non-zero and raise pc_tvalid with garbage.
     - Every clock gate enable includes its domain's reset.
     - Four-state reset simulation and gate-level runs from random starts, checking that no control output
       is unknown or active after reset.
     - open: the four-state reset simulation passes on the RTL and the synthesized netlist (make reset-x and
       reset-x-netlist, f0b0c59), with the cfg reset applied before the core's outputs are judged. The
       bench on netlists from random starts has not run yet.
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
     - open: placed at 56% (runs/placement.rst), no congestion map yet
   * - DR-9
     - high
     - With three-stage multipliers a Newton step with five multiplies in series makes the coefficient
       recursion 18 to 20 cycles, over the 16 allowed.
     - The seed table gives y0 and y0^3/2, so the Newton step needs one multiply. The specification counts
       the recursion stage by stage (14 cycles).
     - Assertion in txbf_coef that the recursion completes within 16 cycles, active in every bench run.
     - closed: the assertion holds in every run, 14 cycles measured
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
     - open: in the constraints, sign-off timing not run yet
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
