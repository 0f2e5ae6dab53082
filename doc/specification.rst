txbf specification
==================

txbf turns the compressed beamforming reports of one MU-MIMO sounding into regularized zero-forcing
precoders for the 8-antenna 6 GHz radio of a Wi-Fi 7 access point. Up to eight stations send reports of one
to four columns each, up to eight streams in all (K). For each of up to 128 subcarrier groups, txbf rebuilds
the steering matrix V of every station, scales each stream by the square root of its SNR, stacks the
streams into the channel of the group and computes::

    W = H^H (H H^H + diag(lambda_k))^-1

with unit-norm columns, one column per stream. The ports, registers and the report format are given in the
interface document (txbf interface). The names, units, memories and the first floorplan follow the
chert-txbf architecture. This document gives the arithmetic, which the Python model in model/ follows
operation for operation, the schedule and its cycle counts, the resets and the modes, and the floorplan,
power grid and clock trees of the layout.

Sounding flow
-------------

Software writes SIZES and DIAG_LOAD and then CTRL with the arm bit and a new sounding number. The core
copies SIZES and DIAG_LOAD into its own registers when the arm takes effect, raises STATUS.busy and
STATUS.armed and raises fb_tready.

While reports arrive, txbf_ingest checks each header, unpacks the fields and passes the angles of each group
to txbf_recon, which rebuilds V for that group and writes it unscaled into the banks of the station's
streams. When the delta SNR part of the report arrives, txbf_recon reads each word of the station back,
multiplies it by the stream's SNR mantissa and writes it again in the stack format. When the last configured
report has been scaled, fb_tready falls and the compute phase starts.

In the compute phase txbf_seq runs the lanes over the groups. For each group it rotates the eight antenna
rows of the stacked channel into the triangular factor R, solves for each stream, forms the product with the
channel and normalises each column. txbf_out sends the columns on ``pc_``. After the last beat is accepted the
core raises STATUS.done and IRQ_STATUS.done, and busy falls.

Number formats and rounding
---------------------------

All arithmetic is two's complement fixed point. Formats are given below by their width and their fraction
bits. The architecture's names for them (V in Q1.15, the stack in Q3.12, weights in Q1.11) count the
integer bits with the sign for V and the weights, and without it for the stack. Every rounding point uses
the same rule::

    rnd(v, s) = floor((v + 2^(s-1)) / 2^s)        for v >= 0
    rnd(v, s) = -floor((-v + 2^(s-1)) / 2^s)      for v < 0

which rounds v / 2^s to the nearest integer with ties away from zero (s >= 1). sat_b(v) clamps v to
[-2^(b-1), 2^(b-1)-1], and every clamp that changes a value sets STATUS.saturation for the sounding.
Complex operations round and saturate the real and imaginary parts separately. msb(M) is the position of
the highest set bit of M.

=================== ===== ======== ==========================================================
Quantity            Width Fraction Where
=================== ===== ======== ==========================================================
V (unscaled)        16    15       stack, first pass
S (stack)           16    12       stack, after the scaling pass
SNR mantissa m      20    17       unsigned, ingest and reconstructor
operand x           18    13       operand registers (S shifted left by one)
R                   18    13       txbf_tri, diagonal real and non-negative
c, s                18    16       coefficient registers at the lanes
inverse diagonal d  18    16       unsigned, 1/R_jj = d 2^(e-16) with e from -5 to 12
solve values        18    block    z, y and w, one exponent per column and stage
weights o           12    11       pc_tdata
=================== ===== ======== ==========================================================

Tables
------

Three tables are generated, with the model's own functions, by model/gen_rtl_tables.py into
rtl/txbf_tables_pkg.sv.

- Sine table, 128 entries: TQ[n] = round(2^15 sin((2n+1) pi / 512)) for n = 0 to 127.
- SNR table, for u = -72 to 243 (quarter decibels): 10^(u/80) = ma[u] 2^(ea[u]-15), with ea[u] the
  exponent and ma[u] in [2^15, 2^16). ma[u] is rounded to nearest; a mantissa that rounds to 2^16 is
  written as 2^15 with the exponent one higher.
- Seed table, for i = 32 to 127: y0[i] = round(2^16 / sqrt((i + 0.5) / 128)) and
  h[i] = round(y0[i]^3 / 2^33), the seed of 1/sqrt and half its cube.

Reconstruction
--------------

For each group the reconstructor forms V (8 x Nc) by the standard Givens product::

    V = prod(i=1..Nc) [ D_i prod(l=i+1..8) G(l,i)^T ] I(8 x Nc)

where D_i multiplies rows i to 7 by exp(j phi(r,i)) and G(l,i) is the rotation by psi(l,i) in the plane of
rows i and l (1-based, as in the standard). The factors are applied to the matrix X from the right: X starts
as the 8 x Nc identity with 1.0 written as 32767, and for i = Nc down to 1, for l = 8 down to i+1::

    X_i' = rnd(cos psi X_i - sin psi X_l, 15)
    X_l' = rnd(sin psi X_i + cos psi X_l, 15)

then for r = i to 7::

    X_r' = rnd(exp(j phi(r,i)) X_r, 15)

each part saturated to 16 bits. Only columns c >= i change in step i, since the others are still columns
of the identity with zeros in rows i to 8. cos and sin are read from TQ: for psi with code q,
sin = TQ[q] and cos = TQ[127-q]. For phi with code q, the quadrant is q[8:7] and n = q[6:0]:

======== ============ ============
Quadrant cos          sin
======== ============ ============
0        TQ[127-n]    TQ[n]
1        -TQ[n]       TQ[127-n]
2        -TQ[127-n]   -TQ[n]
3        TQ[n]        -TQ[127-n]
======== ============ ============

Column c of the station's V goes to bank base + c. The word at address {g, h} (group g, half h) holds
antennas 4h to 4h+3, antenna a in bits 32(a mod 4)+31 to 32(a mod 4), with I in the low 16 bits.

SNR scaling
-----------

A stream's amplitude is 10^((avg + delta)/20) with both in decibels. With the average SNR code v and the
delta SNR code d of a group, the quarter-decibel indices are s = 88 + v and u = s + 4d. The stream
exponent is e_k = ea[s], from -2 to 8, and the mantissa of the group is::

    m = ma[u] << (ea[u] - e_k + 2)        (20 bits, value m 2^-17, from 0.40 to 4.48)

since ea[u] - e_k lies between -2 and 2. The scaling pass writes each part of each stored V as::

    S = sat16(rnd(V m, 20))

so S = V 10^((avg+delta)/20) 2^-e_k in Q3.12. The channel of the group is H[k][a] = conj(S[k][a]), and
the regularization of stream k is lambda_k = lambda 4^-e_k, which cancels the stream exponent under the
unit-norm columns.

Diagonal load
-------------

R starts each group as diag(sigma_k), with sigma from DIAG_LOAD (unsigned, 18 bits, 12 fraction bits) and::

    sigma_k = sat18(rnd(sigma, e_k - 1))      for e_k > 1
    sigma_k = sat18(sigma << (1 - e_k))       for e_k <= 1

in the format of R (13 fraction bits), so that sigma_k^2 = lambda_k. sigma_k saturates from 16 up, which
DIAG_LOAD can reach for a weak stream (e_k = -2 and sigma of 4.0 or more). The off-diagonal entries start at zero.

Coefficient unit
----------------

coef(p) takes a non-negative integer p below 2^38 and returns the inverse square root as a mantissa y and
an even shift k. For p = 0 it returns y = 2^17 - 1 and k = 18 and sets STATUS.saturation. Otherwise:

1. k is the largest integer with q = p 4^k below 2^38, so q lies in [2^36, 2^38).
2. mq = q >> 20 (18 bits) and i = q >> 31 (7 bits, 32 to 127).
3. y = min(2^17 - 1, rnd(3 y0[i] 2^17 - mq h[i], 18)), one Newton step from the seed.

Then 1/sqrt(p) = y 2^(k-35). The clamp in step 3 never acts, because the largest Newton result over
the seed table is 131,060 (at the lowest mq of each seed interval), so it sets no saturation. The
relative error of y 2^(k-35) against 1/sqrt(p) is at most 2^-13.4 for q below 2^37 (seed entries 32 to
63) and 2^-15 above.

Rotation
~~~~~~~~

For the diagonal R_jj and the row entry x_j (both 18 bits, 13 fraction bits),
p = R_jj^2 + re(x_j)^2 + im(x_j)^2 and (y, k) = coef(p). The unit returns::

    c = sat18(rnd(R_jj y, 19 - k))          16 fraction bits
    s = sat18(rnd(x_j y, 19 - k))           16 fraction bits, each part
    r = sat18(rnd(mq y, 15 + k))            13 fraction bits, the new R_jj
    inverse diagonal (d = y, e = k - 6)     1/r = d 2^(e-16)

For p = 0 it returns the identity rotation c = 65536, s = 0, r = 0, with the inverse diagonal of coef(0),
d = 2^17 - 1 and e = 12. The recursion from the read of R_jj and x_j to c and s registered at every lane
takes at most 16 cycles (see Schedule).

QR update
---------

R is updated by the eight antenna rows of the group in order a = 0 to 7. Row a starts as
x_l = S[l][a] shifted left by one (l = 0 to K-1, 18 bits, 13 fraction bits). For j = 0 to K-1, the unit
forms the rotation of (R_jj, x_j), sets R_jj = r and keeps the inverse diagonal, and for l = j+1 to K-1 updates::

    R_jl' = sat18(rnd(c R_jl + conj(s) x_l, 16))
    x_l'  = sat18(rnd(c x_l - s R_jl, 16))

from the values before the update. After row 7, R and the inverse diagonals of the last rotation at each j
are final. Then R^H R = diag(lambda_k) + H H^H up to rounding, since the rows rotated in are conj(H[:,a]).
Any order of the rotations that keeps these dependencies gives the same bits.

Solve
-----

For each stream k = 0 to K-1 the lanes solve (R^H R) y = e_k and form w = S^T y, which is column k of W
before normalisation. Let d_j and e_j be the inverse diagonal of column j, emax the largest e_j of the
group, emax_k the largest e_j for j >= k, and ef = min(emax_k, e_k + 2). Values of a stage are 18-bit
mantissas sharing one block exponent for the column.

Forward substitution (R^H z = e_k), with z in units of 2^(ef-12)::

    z_k = sat18(rnd(d_k, ef + 4 - e_k))
    for j = k+1 to K-1:
        t_j = sat18(rnd(-sum(i=k..j-1) conj(R_ij) z_i, 13 - e_j))
        z_j = sat18(rnd(t_j d_j, 16))

The exponent ef leaves four bits of headroom above z_k, but no more than the weakest of the remaining
diagonals needs, so that a column of a strong stream keeps its precision.

Block normalisation: let M be the largest of v and -v-1 over the real and imaginary parts of z_k to
z_K-1. If M is zero nothing changes. If msb(M) is below 15, every z_j is shifted left by nz = 15 - msb(M)
and the exponent of z falls by nz. If msb(M) is 16, every z_j becomes rnd(z_j, 1) and the exponent rises
by one. Afterwards every part lies in [-2^16, 2^16]. Entries below k are zero.

Back substitution (R y = z), with y in units of 2^(Ez + emax + 3) where Ez is the exponent of z after
normalisation, for j = K-1 down to 0::

    acc  = z_j shifted left by 10 - emax (or rnd(z_j, emax - 10) where emax > 10)
           - sum(i=j+1..K-1) R_ji y_i
    t_j  = sat18(rnd(acc, 13 - e_j))
    y_j  = sat18(rnd(t_j d_j, 16))

The values y are then normalised as z was, with their own shift.

Product with the channel: for each antenna a the lanes form the exact sum acc_a = sum(j=0..K-1) S[j][a] y_j
(S with its 12 fraction bits). Let M be the largest of v and -v-1 over the parts of acc_0 to acc_7 and
sw = msb(M) - 15. Then::

    w_a = rnd(acc_a, sw)      where sw >= 1
    w_a = acc_a               otherwise (for M = 0 every part is 0 or -1)

which never needs a clamp, since M is below 2^(sw+16). The shift comes from the column's own sums rather
than from a worst-case bound, which keeps about four more bits of w for a typical channel. The lanes keep
the eight sums of a column until the shift is known.

Normalisation and output
~~~~~~~~~~~~~~~~~~~~~~~~

::

    p = sum(a) re(w_a)^2 + im(w_a)^2,   (y, k) = coef(p)
    o_a = sat12(rnd(w_a y, 24 - k))         11 fraction bits, each part

The block exponents cancel here, since p and w share them. o_a is weight a of column k on ``pc_``.

Saturation points
~~~~~~~~~~~~~~~~~

STATUS.saturation is set by any clamp in the reconstructor (X), the scaling pass (S), the diagonal load
(sigma_k), the rotation (c, s, r), the QR update (R, x), the solve (z, t, y) and the output (o), and by
coef(0). The model asserts that no stack write saturates for SNR codes inside the range of the standard,
since m stays below 4.48 and abs(V) is at most 1.

Accuracy
~~~~~~~~

The output was measured against a float64 precoder computed from the same stack values and lambda_k,
with unit-norm columns. The error of a group is the largest distance between a weight of the model and
the same weight of the reference, in LSBs of 2^-11. The table gives its median and largest value over the
groups of each set, as printed by ``python3 model/accuracy.py``. The random set holds 300 channels of 1 to
8 streams with e_k from -2 to 8, sigma from 0.0625 to 1.0 and a condition number of H H^H + diag(lambda_k)
of at most 20 (seed 77). No group of these sets saturates.

======================================== ====== ====== =====
Set                                      Groups Median Worst
======================================== ====== ====== =====
workload case                            128    6.9    78
snr_extremes case                        128    78     780
ill_conditioned case                     32     25     52
random channels, condition number <= 20  300    0.70   7.6
======================================== ====== ====== =====

The cases are far from well conditioned. The median condition number of H H^H + diag(lambda_k) is about
600 for the workload, 1,600 for snr_extremes and 1,900 for ill_conditioned, and the groups of snr_extremes
mix streams with e_k = -2 and e_k = 8.

Schedule
--------

Each lane performs one complex multiply per cycle (four 18 x 18 real multipliers) and accumulates into a
40-bit accumulator. A lane operation is a chain of one to nine products followed by one rounding and
saturation. The work of one group with K streams, counted in lane cycles, is:

=========================== =========================================== =======
Step                        Lane cycles                                 K = 8
=========================== =========================================== =======
QR update                   8 rows x K(K-1)/2 pairs x 4                 896
forward substitution        sum over k of 1 + n + n(n+1)/2, n = K-1-k   120
back substitution           K x K(K+1)/2                                288
product with the channel    K x 8 x K, sums held for the shift          512
column norm                 K x 8                                       64
=========================== =========================================== =======

That is 1,880 lane cycles at K = 8, or 470 cycles a group at four lanes, against the limit of
3,200/LANES (800 at four lanes). The output scaling runs in txbf_out on its own two multipliers, eight
cycles a column. The coefficient unit is pipelined and accepts one rotation per cycle.

txbf_seq interleaves the QR of group g+1 with the solve of group g on the same lanes, since the QR alone
leaves lanes idle while it waits for coefficients. The triangular array is double-buffered for this, and the
operand registers hold the channel of the group being solved and of the group being rotated.

Coefficient recursion
~~~~~~~~~~~~~~~~~~~~~

The planned stages from the read of R_jj and x_j to c and s at every lane are:

===== ==================================================================
Cycle Stage
===== ==================================================================
1     R_jj and x_j registered at the coefficient unit
2-3   three squares, two multiplier stages
4     sum p
5     leading-one detection and even shift, q
6     seed table read (y0, h) and mq registered
7-8   mq h, two multiplier stages
9     Newton step and rounding, y
10-11 R_jj y, x_j y and mq y, two multiplier stages
12    rounding and saturation of c, s and r
13    broadcast register
14    coefficient registers at the lanes
===== ==================================================================

That is 14 cycles, within the 16 allowed. The RTL asserts the bound.

Cycle counts
~~~~~~~~~~~~

The sustained workload is two 8x4 stations over 128 groups with pc_tready held high. The testbench reports
LANES and three counts of core_clk cycles, each taken between the transfers of two beats:

===================== ===================== ================================= =====================
Count                 From                  To                                Limit
===================== ===================== ================================= =====================
group_cycles          last beat of group 0  last beat of group 127, over 127  3,200/LANES
sounding_cycles       last feedback beat    last precoder beat                396,000/LANES + 5,000
sounding_total_cycles first feedback beat   last precoder beat                159,375 (150 us)
===================== ===================== ================================= =====================

The limits hold for every sounding of 128 groups and up to eight streams with pc_tready held high,
whatever its station layout. The compute time depends only on the number of streams, and eight stations
of one column are the slowest to ingest.

The reconstructor has sixteen real multipliers. For an 8x4 station a group needs 60 column rotations of
eight real multiplies and 60 phase steps of four, 720 multiplies or 45 cycles, so two stations take about
11,500 cycles at full use, within the 20,000 allowed. The scaling pass reads and writes each of the station's
256 words in each of its banks, with the banks in parallel.

Size and lane count
-------------------

LANES is the only sizing parameter. It was set from the cell count of the first full synthesis at the slow
corner, by unit, with the flow's synthesis settings (``make synth place-report`` at three lanes, RTL of
commit 1cea39c):

=================== ============== =============== =======
Unit                Cells          Area um2        Flops
=================== ============== =============== =======
txbf_opnd           28,566         4,412           8,885
txbf_recon          24,699         3,700           4,714
txbf_coef           12,671         1,842           2,199
txbf_tri            10,109         1,520           2,946
txbf_lane, each     7,380 to 8,213 1,017 to 1,121  587
txbf_out            6,891          990             1,438
txbf_seq            3,385          448             691
txbf_stack          3,205          11,746          1,248
txbf_ingest         2,738          386             535
txbf_csr            882            127             239
top level           5,289          517             0
total               122,025        28,923          24,656
=================== ============== =============== =======

The stack's area includes the eight banks (11,008 um2). At four and five lanes the total was 124,933 and
133,235 cells on an earlier RTL, so each lane adds about 8,000 cells. Every choice is far above the planned
51,000, and three lanes come nearest, so LANES is 3. The flip-flops explain most of the difference. The
operand registers hold the rows of the group being rotated, the channel of the group being solved and
one solve vector for each of the eight columns (8,885 flops), and the reconstructor keeps the 8 x 4 matrix of
each of its two lane pipelines with their operands. These serve the interleaved schedule and the
reconstructor's budget, so the count is reported as it is rather than cut.

At three lanes the workload measures 858.3 cycles a group (2,575 x LANES against 3,200), 110,596 sounding
cycles (limit 137,000) and 126,520 cycles in all (limit 159,375).

Clocks and resets
-----------------

core_clk and cfg_clk come from one source, and the rising edges of cfg_clk fall on every other rising edge
of core_clk. They are timed together as related clocks. The SoC must deliver them with at most 20 ps of
skew between the two ports, and the constraints add that skew to the setup and hold uncertainty between the
clocks in both directions. Events from the core to the cfg domain are levels that the cfg side samples or
clears. Commands from the cfg side (arm, abort) cross as toggles, so a command is never lost or doubled
across the 2:1 ratio.

Each domain has its own synchronous reset, sampled only in its own domain. A reset port is registered once
before it fans out. The enable of every clock gate includes its domain's reset, so that gated registers are
reset too.

While either reset is low, and for one cfg_clk cycle after both are high, the core loads its copies of the
command toggles from the live toggles and issues no command. This way a reset of one domain alone never
arms or aborts a sounding. While the core domain is in reset, the CSR block holds off writes. Only a write
already offered as the reset begins can still be taken, at the first cfg_clk edge after the reset's first
edge, and it waits in a register until the core has left reset.

At power-up both resets must be asserted, with cfg_rst_n asserted no later than core_rst_n is released.
Until the cfg domain has been reset, its command toggles and CSR state are arbitrary, and a core that
leaves reset first can act on them.

The minimum reset lengths are 8 core_clk cycles for core_rst_n and 4 cfg_clk cycles for cfg_rst_n. They
cover the input register of the reset, the clock gate enables, the toggle copies and the skid buffer.

Modes
-----

============ ========= =====================================================================
Mode         scan_en   Clocks
============ ========= =====================================================================
func         0         core_clk 941 ps, cfg_clk 1,882 ps (release 1.3: 833 ps and 1,666 ps)
shift        switches  both clock ports at 10 ns, scan chains shift while scan_en is 1 and
                       capture while it is 0
============ ========= =====================================================================

scan_en stays at 0 through functional operation, and the func constraints hold it there. In a scan
test it switches around each capture cycle at the shift clock, so the shift constraints leave it free
and time it from its 3,000 ps tester budget, setup and hold at SS and FF, to every scan flop's SE pin,
every clock gate's test pin and the gates in front of the banks' ce and we.

Release 1.3 is the 1.2 GHz grade of the same design. Its clocks keep their 2:1 ratio and phase, every
latency and throughput in cycles is unchanged, and the port budgets of the abutments and of AXI4-Lite
stand in ps, while those of core_rst_n and scan stay at 40% of the core period (that of scan_en reaches no
path, since the func mode holds it at 0).

Every flip-flop becomes a scan flip-flop after the floorplan. Eight chains are stitched by location and
balanced to within one flop, with a lockup latch wherever a chain passes from one clock tree to the other.
Clock gates take scan_en on their test enable. The SRAMs keep ce and we low while scan_en is high.

Floorplan
---------

The block is a 4:1 strip with its long edges north and south, between the MAC and the TX baseband.
flow/outline.tcl derives the core from the synthesized netlist. It adds up the area of the standard cells,
the area that the scan swap will add (each flop against its SDFH twin) and the area of the banks, and
divides the sum by the starting utilization of 54%. The height is the square root of a quarter of that
area, rounded up to whole rows of 0.27 um, and the width is the area over the height, rounded up to whole
sites of 0.054 um. The current netlist gives:

============================= ===================================================
Quantity                      Value
============================= ===================================================
standard cells                16,306.0 um2 (24,656 flops)
added by the scan swap        1,797.4 um2
banks                         11,235.8 um2 (8 x 16.72 x 84 um)
sum                           29,339.2 um2
core at 54%                   54,331.9 um2
height                        432 rows, 116.640 um
width                         8,627 sites, 465.858 um
core                          465.858 x 116.640 um, 54,337.7 um2, utilization 54.0%
die                           470.178 x 120.960 um
============================= ===================================================

The margin between core and die is 2.16 um on every side. That is 8 rows and 45 tracks of M4 (0.048 um),
so the banks, which stand on the core's south edge, have their M4 pins on track. The outline follows the
netlist in this way until RTL freeze. It is fixed at RTL freeze by setting TXBF_CORE_SIZE in
flow/config.mk to the core's width and height, and it never grows after that.

The architecture's first floorplan was near 375 x 94 um, because it expected about 7,800 um2 of cells.
Synthesis gives 16,306 um2 and the scan flops add 1,797 um2, so the core is about 24% longer and 24% taller
than planned. The banks keep their 84 um of height, which now leaves 32.6 um of full-width rows above them
instead of 10 um.

Columns
~~~~~~~

flow/geometry.tcl divides the core from west to east. Each bank pair is two banks of 16.72 um and a 14 um
channel, 47.44 um in all, and the hub takes what the west strip and the four pairs leave
(465.858 - 12 - 4 x 47.44 = 264.1 um). x is given in the die's frame.

============== ================ ======== ==========================================================
Region         x (um)           Width um Contents
============== ================ ======== ==========================================================
west strip     2.16 to 14.16    12.00    CSR, reset and scan logic
pair B0, B1    14.16 to 61.60   47.44    B0 mirrored, channel, B1
pair B2, B3    61.60 to 109.04  47.44    B2 mirrored, channel, B3
hub            109.04 to 373.14 264.10   ingest, reconstructor, operand registers, coefficient
                                         unit, lanes, triangular array, output stage
pair B4, B5    373.14 to 420.58 47.44    B4 mirrored, channel, B5
pair B6, B7    420.58 to 468.02 47.44    B6 mirrored, channel, B7
============== ================ ======== ==========================================================

Apart from the slices and the bank registers, the placer arranges the units freely, and the rows above
the banks are open to all of them. In the current placement the CSR block sits at the north end of the
west strip and the sequencer mostly above the west pairs. The architecture planned a hub of about 170 um
at 45% density. After placement in the current run the hub holds 16,841 um2, which is 90% of the placed
cell area and 55% of the hub's 30,804 um2.

Bank pairs
~~~~~~~~~~

flow/macros.tcl finds the eight banks by their index in the stack and places them on the core's south
edge (y from 2.16 to 86.16 um). The SRAM's pins are on its west edge, so the west bank of each pair is
mirrored (MY) and both pin edges face the pair's channel. The backs of neighbouring pairs abut, and B3 and
B4 turn their backs to the hub. Rows stop 1 um from every bank, which leaves 12 um of rows in each
channel.

The channels hold the banks' own request registers and their legs of the read bus. Each channel carries a
placement blockage of at most 50% density over the bank height, 3 um in from each bank (the 1 um halo and
2 um for the end caps and bank registers), so that the pin escapes of both banks can route. The channel of
B0 and B1 has its centre 71 um from the hub's west edge, and that of B6 and B7 is as far from the east
edge. The architecture estimated about 80 um for the far bank's read.

flow/bank_registers.tcl runs before global placement. It fixes every flop that drives an SRAM input pin,
directly or through one buffer or inverter, beside that pin in the nearest row, 1.2 um from the bank's
edge. These are the 8 address and 128 write data flops of each bank, 1,088 in all. The ce and we flops
are not among them, since a gate with scan_en stands between them and the pin.

Taps and end caps stand every 25 um in each row and at both ends of every row segment, around the banks
too (flow/tapcell.tcl).

Pins
~~~~

flow/pins.tcl places the ports by edge. On the north and south edges the pins are vertical M5 shapes over
the hub, from x = 109.04 to 373.14 um. Their pitch is the hub's width over the pin count, rounded down to
whole M5 tracks of 0.048 um, and the first pin is half a pitch in. The west edge has horizontal M4 pins
over the core's height, top down.

===== ===== ===================================================================== ===== ========
Edge  Layer Ports, in order                                                       Pins  Pitch um
===== ===== ===================================================================== ===== ========
south M5    pc_tdata[0] to pc_tdata[191], pc_tvalid, pc_tlast, pc_tuser[0] to     205   1.248
            pc_tuser[9], pc_tready, west to east
north M5    fb_tdata[0] to fb_tdata[63], fb_tvalid, fb_tlast, fb_tready, west to  67    3.936
            east
west  M4    core_clk, cfg_clk, core_rst_n, cfg_rst_n, the AXI4-Lite channels aw,  128   0.864
            w, b, ar and r (each with address, data, strobe and response, then
            valid and ready), csr_irq, scan_en, scan_in, scan_out, north to south
===== ===== ===================================================================== ===== ========

The south order is the spatial mapper's bit order, with pc_tdata[0] at x = 109.66 um. The clocks and
resets come first on the west edge, so they enter the rows above the banks. The script stops with an
error when a port has found no edge.

Bit-slice sites
~~~~~~~~~~~~~~~

Every lane pipeline register and every flop of the triangular array is placed FIRM at a bit-ordered site
before global placement (flow/slices.tcl). ``make slice-sites`` derives the sites with
scripts/gen_slice_sites.py from the register names of the synthesized netlist and from the rows, banks and
taps of the floorplan. It writes the placement commands (flow/slice_sites.tcl) and the site table
(flow/slice_sites.tsv), against which ``make check-floorplan`` holds the placed design.

The slice area is the hub between B3 and B4, 1 um clear of each, which is 262.1 um wide, over the middle
40% of the core's height (173 rows from y = 37.26 um). The widest word of every slice has 40 bits, so each
bit gets a band of 4 rows, and bit i of every word of a slice sits in band i counted from the south. The
column pitch of 2.916 um is the widest scan flop (1.458 um) at half density. The slices stand side by side
from west to east, with the rest of the width shared out as equal gaps between them.

======= ===== ==== ======= ==============
Slice   Flops Bits Columns x (um)
======= ===== ==== ======= ==============
lane 0  587   40   9       116.2 to 142.5
tri     2,946 40   46      154.8 to 288.9
lane 1  587   40   9       301.2 to 327.4
lane 2  587   40   9       339.7 to 366.0
total   4,707      73      212.9 of 262.1
======= ===== ==== ======= ==============

Routing layers
~~~~~~~~~~~~~~

Signals route on M2 to M7, and M1 is used only inside the cells and for the rails. M8 and M9 carry the
supply grid alone. The banks block M1 to M4, so only M5 to M7 cross them and M6 is the only horizontal
signal layer there. Most of the strip's traffic runs east to west, from the pairs into the hub and along
the slices. The global router therefore keeps 10% of the horizontal layers (M2, M4 and M6) in reserve and
25% of the vertical ones.

Power grid
----------

The banks set the grid. Sign-off counts each bank at its Liberty power on the workload plus the 3.0 mW
of its array, about 6.0 mW or 8.6 mA, in 16.72 x 84 um. That is 4.3 W/mm2, against about 0.7 W/mm2
for the logic around them, and the eight banks draw 48 of the block's 79 mW.

flow/pdn.tcl builds one grid for the core and one for the banks. Every pitch below is that of a VDD and
VSS pair. Those of M5 to M8 are whole numbers of rows (5.4 um is 20 rows of 0.27 um), and that of M9
follows the bump array.

===== ========== ======== ======== ======== =========== ======================================
Layer Direction  Width um Space um Pitch um Share       Use
===== ========== ======== ======== ======== =========== ======================================
M1    horizontal 0.018             0.54     6.7%        cell rails along every row
M2    horizontal 0.018             0.54     6.7%        over the M1 rails
M5    vertical   0.120    0.072    5.4      4.4%        onto the rails, outside the banks
M6    horizontal 0.288    0.096    10.8     5.3%        11 straps a rail, over the banks too
M7    vertical   0.544    0.224    21.6     5.0%        outside the banks
M8    horizontal 2.000    1.600    10.8     37.0%       11 straps a rail
M9    vertical   2.000    5.200    14.4     27.8%       32 VDD and 33 VSS straps, the supply pins
===== ========== ======== ======== ======== =========== ======================================

Over each bank and its 1 um halo, the bank grid takes the place of the core's M5 and M7 straps:

===== ========== ======== ======== ======== =========== ======================================
Layer Direction  Width um Space um Pitch um Share       Use
===== ========== ======== ======== ======== =========== ======================================
M5    vertical   0.216    0.240    2.16     20.0%       onto the bank's M4 rails
M7    vertical   0.544    0.224    8.36     13.0%       two pairs a bank, onto M6 and M8
===== ========== ======== ======== ======== =========== ======================================

The share is the part of the layer that both rails take. M3 and M4 carry no straps and stay free for
signals. M6 is the only horizontal signal layer over the banks, so the bank grid has no M6 straps of its
own and uses the core's. M8 and M9 carry no signals, so they take what the drop needs.

A bank's current enters through its M4 supply rails, 110 for each net at a pitch of 0.768 um. Each rail now meets eight M5 straps in place of
three, and two M7 risers stand over every bank, so no bank depends on an M7 strap of the core that may
pass beside it. Most of the drop of the first layout lay in M8 and M9, each of which had 15% of its
layer: cells far from any bank lost 24 mV there. The wider and denser straps on those two layers feed
every point of the core from several bumps.

M1 connects to M2 along the rails, and M2 to M5 by via stacks wherever a strap crosses a rail. Each layer
then connects to the next one up. Between M6 and M7 the cut pitch is set to 0.078 um and between M8 and
M9 to 0.114 um, because the default via arrays there break the cut spacing of the rule deck. The core's
rails stop at the banks' 1 um halo.

Supply feed
~~~~~~~~~~~

The block has no ring. The SoC feeds it through the bumps over it, down to the M9 straps. For sign-off
this is modelled by scripts/gen_supply_points.py, which reads the M9 straps of the routed DEF and writes
the feed points into signoff/txbf_supply.toml (``make supply-points``). The bumps stand in columns every
21.6 um, with VDD and VSS on alternate columns, so each rail has a column every 43.2 um, and in three rows
at y = 20, 60 and 100 um. The M9 pair pitch of 14.4 um puts a strap of the right rail under every
column. That gives 11 columns and 33 feed points per rail, VDD at x = 11.36 + 43.2k um and VSS at
x = 32.96 + 43.2k um (k = 0 to 10). The txbf integration notes (Supplies) state this as a requirement on
the SoC.

The static IR drop must stay within 3% per rail, with 3.0 mW for each SRAM, fed from these points. On the
layout of the second pass it is 1.29% on VDD and 1.27% on VSS (run records, run 14).

Clock trees
-----------

Both clock ports are at the top of the west edge. A tree is built for each clock after placement, from
BUFx4, BUFx8 and BUFx12f in LVT only. In the current run the core_clk tree has 3,190 buffers in ten levels
for 24,523 sinks, and the cfg_clk tree 19 buffers in four levels for 142 sinks.

The trees pass through the clock gates to the registers behind them. Of the 2,314 clock gates (ICGx1),
2,227 are inferred by synthesis on register enables, most of them in the operand registers (1,393) and
the triangular array (438). The other 87 are instantiated in the RTL through txbf_clock_gate, mostly in
the reconstructor and the stack, and are RVT cells. The SRAM clock pins are on the ungated core_clk, and
the bank's ce selects an access.

Once the trees are built, flow/post_cts.tcl reads the SDC again with clock_tree_built set. The port delays
then count from the mean clock arrival at each clock's registers, as sign-off reads them. With the clocks
propagated, setup and hold are repaired at the slow and fast corners with a hold margin of 10 ps (a little
over the 8 ps hold uncertainty, for the router's detours), and detailed placement legalizes the cells that
the repair added.

Insertion delay
~~~~~~~~~~~~~~~

``make clock-report`` measures the trees at the typical corner on placement parasitics. On the tree of
the current run:

======== ========= ====== ====== ======= ====== =======
Clock    Sinks     Count  Min ps Mean ps Max ps Skew ps
======== ========= ====== ====== ======= ====== =======
core_clk registers 24,515 257.5  269.4   289.8  32.3
core_clk SRAMs     8      248.9  254.1   258.8  9.9
cfg_clk  registers 141    81.4   84.2    88.7   7.2
======== ========= ====== ====== ======= ====== =======

The worst clock-pin slew is 27.6 ps (u_opnd.sum_shift_q[1][4]) against the limit of 60 ps at the
typical corner. The SRAMs are clocked 10.6 to 20.5 ps before the mean of the core_clk registers. The
bank request registers lose that much setup into the SRAM, and the read into the hub gains it.

Between the trees
~~~~~~~~~~~~~~~~~

At the registers that cross between the domains, the report takes the capture register's clock arrival
less the launch register's:

=========== ===== ====== ======= ======
Direction   Pairs Min ps Mean ps Max ps
=========== ===== ====== ======= ======
core_to_cfg 280   -200.6 -194.0  -184.0
cfg_to_core 137   190.9  193.8   200.4
=========== ===== ====== ======= ======

In both directions the core_clk register is clocked 184 to 200.6 ps after the cfg_clk register, since the
core_clk tree is far larger. A core-to-cfg path loses this offset from its setup and gains it in hold.
From a core_clk edge to the next cfg_clk edge 941 ps later, such a path keeps at worst
941 - 48 - 200.6 = 692 ps, after 28 ps of setup uncertainty and 20 ps of port skew. A cfg-to-core path
gains the offset in setup, but in hold it must now be longer than about 200 ps plus the 28 ps of hold
uncertainty and port skew, and the hold repair adds delay cells to those paths to cover it.

The offset comes on top of the 20 ps of port skew in Clocks and resets. The SoC's skew is carried in the
uncertainty between the clocks, and the offset of the trees in the propagated clocks, so timing sees both.
The port budgets are not affected, because they count from each clock's own mean arrival. Balancing the two
trees, by delaying the root of the cfg_clk tree by about the difference of the means (185 ps), is not done
yet.
