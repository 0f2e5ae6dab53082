txbf interface
==============

txbf has two clock domains. The core domain (core_clk, 941 ps, or 833 ps in release 1.3) holds the
feedback stream, the precoder stream and all computation. The configuration domain (cfg_clk, 1,882 ps, or
1,666 ps in release 1.3) holds the AXI4-Lite slave and the interrupt. Every cycle count in this document
holds for both grades. cfg_clk is divided 2:1 from the same source as core_clk, and its rising edges fall on every other
rising edge of core_clk, so the two domains are timed together and no signal between them needs a
synchronizer.

Ports
-----

=============== ===== ===== ========== ===== ==================================================
Port            Dir   Width Clock      Edge  Use
=============== ===== ===== ========== ===== ==================================================
core_clk        in    1                west  core clock, 941 ps
cfg_clk         in    1                west  configuration clock, 1,882 ps, 2:1 from core_clk
core_rst_n      in    1     core_clk   west  synchronous reset of the core domain, active low
cfg_rst_n       in    1     cfg_clk    west  synchronous reset of the cfg domain, active low
fb_tdata        in    64    core_clk   north feedback report beat
fb_tvalid       in    1     core_clk   north
fb_tlast        in    1     core_clk   north last beat of a report
fb_tready       out   1     core_clk   north
pc_tdata        out   192   core_clk   south eight weights, weight a in bits 24a+23:24a
pc_tvalid       out   1     core_clk   south
pc_tlast        out   1     core_clk   south last column of a group
pc_tuser        out   10    core_clk   south {group[6:0], stream[2:0]}
pc_tready       in    1     core_clk   south
csr_awaddr      in    12    cfg_clk    west  AXI4-Lite write address
csr_awvalid     in    1     cfg_clk    west
csr_awready     out   1     cfg_clk    west
csr_wdata       in    32    cfg_clk    west
csr_wstrb       in    4     cfg_clk    west
csr_wvalid      in    1     cfg_clk    west
csr_wready      out   1     cfg_clk    west
csr_bresp       out   2     cfg_clk    west  always OKAY (0)
csr_bvalid      out   1     cfg_clk    west
csr_bready      in    1     cfg_clk    west
csr_araddr      in    12    cfg_clk    west  AXI4-Lite read address
csr_arvalid     in    1     cfg_clk    west
csr_arready     out   1     cfg_clk    west
csr_rdata       out   32    cfg_clk    west
csr_rresp       out   2     cfg_clk    west  always OKAY (0)
csr_rvalid      out   1     cfg_clk    west
csr_rready      in    1     cfg_clk    west
csr_irq         out   1     cfg_clk    west  level interrupt, active high
scan_en         in    1                west  scan shift enable
scan_in         in    8                west  scan chain inputs
scan_out        out   8                west  scan chain outputs, tied low in the RTL
=============== ===== ===== ========== ===== ==================================================

Both AXI4-Stream interfaces follow the usual rules: a beat transfers on a rising core_clk edge where
tvalid and tready are both high, and once tvalid is high the beat and tvalid hold until the transfer.
txbf never lowers pc_tvalid, nor changes pc_tdata, pc_tlast or pc_tuser, while a beat waits.

Feedback reports
----------------

The MAC sends one report for each station of the sounding, in any station order. A report is a header beat
followed by the body beats. fb_tlast marks the last body beat.

Header beat
~~~~~~~~~~~

=========== ========================================================================
Bits        Field
=========== ========================================================================
2:0         station index (0 to 7)
4:3         column count Nc minus one (Nc 1 to 4)
7:5         reserved, ignored
15:8        sounding number, compared with CTRL.sounding
63:16       reserved, ignored
=========== ========================================================================

Body
~~~~

The body is one bit string, sent from bit 0 of the first body beat upwards through each beat. Every field is
placed with its least significant bit first, without gaps, in the standard order of the compressed
beamforming report with its MU exclusive part (Nr = 8):

1. The average SNR of each stream c = 0 to Nc-1, 8 bits each.
2. For each group g = 0 to G-1, the angle set of that group. For each column i = 1 to Nc, the angles
   phi(i,i) to phi(7,i) (9 bits each) and then psi(i+1,i) to psi(8,i) (7 bits each).
3. For each group g = 0 to G-1, the delta SNR of each stream c = 0 to Nc-1, 4 bits each.

A group therefore carries Na = (8-1) + ... + (8-Nc) angle pairs (7, 13, 18 and 22 pairs for Nc = 1 to 4),
and the body holds B = 8 Nc + 16 Na G + 4 Nc G bits. The body has exactly ceil(B/64) beats. Bits above B
in the last beat are ignored. For Nc = 4 and G = 128 the report is one header and 737 body beats.

The fields decode as follows.

============= ===================================================== ====================================
Field         Code q                                                Value
============= ===================================================== ====================================
average SNR   8-bit two's complement, -128 to 127                   22 + q/4 dB (-10 to 53.75 dB)
delta SNR     4-bit two's complement, -8 to 7                       q dB, added to the average SNR
phi           9-bit unsigned                                        pi (2q+1) / 512
psi           7-bit unsigned                                        pi (2q+1) / 512
============= ===================================================== ====================================

Report checks
~~~~~~~~~~~~~

A report is accepted only while a sounding is armed. Its header is checked in this order, and the first
failing check decides the outcome.

=============================================== ==================================================
Condition                                       Outcome
=============================================== ==================================================
sounding number differs from CTRL.sounding      report discarded up to fb_tlast, no error
station index not below SIZES.stations          error 1, report discarded
station already received in this sounding       error 2, report discarded
Nc differs from SIZES.nc of that station        error 3, report discarded
fb_tlast before or after the expected last beat error 4 (the report ends at fb_tlast or at the
                                                expected beat count, whichever is first, and what
                                                follows up to fb_tlast is discarded)
=============================================== ==================================================

A report with fb_tlast on its header beat is a length error. An error takes effect when the ingest reaches
the beat that shows it. A header error takes effect at the first core_clk edge after the header's
transfer. A body beat can wait behind the reconstructor's backlog, so a length error takes effect up to
400 core_clk cycles after the transfer of its beat, and the block goes on collecting until then. After any
error the sounding stops: the block discards every further beat up to and including each fb_tlast until
software arms again, no compute starts, and STATUS.error holds the first error code. If the MAC is still
inside a report when software arms again after an error or an abort, the rest of that report is
discarded up to its fb_tlast. A discarded report of a wrong sounding number does not end the sounding, so
an old report that is still queued in the MAC after an abort cannot enter the next sounding, provided that
software changes the sounding number at each arm.

fb_tready
~~~~~~~~~

================================================= ============================================
State                                             fb_tready
================================================= ============================================
core domain in reset                              low
idle after reset, or after done                   low (the report waits for the next arm)
armed, collecting reports                         high, except for back-pressure from the
                                                  reconstructor and a few cycles after each
                                                  fb_tlast while the report is closed
all reports received, compute running             low
stopped by an error or abort, until the next arm  high from one cycle after the stop takes
                                                  effect, or from two when a report whose
                                                  fb_tlast has been taken is still being
                                                  closed, except for one cycle after each
                                                  fb_tlast (reports are discarded)
after an arm refused with error 5                 unchanged (low after reset or done, high
                                                  after a stop)
================================================= ============================================

Precoder stream
---------------

For each group g = 0 to G-1 in order, txbf sends K beats, one for each stream k = 0 to K-1 in order, where
K is the sum of Nc over the stations. Beat k of group g holds column k of the precoder W of that group:
the eight weights for antennas a = 0 to 7, each normalised so that the column has unit norm.

============== ==================================================================
Field          Content
============== ==================================================================
pc_tdata       weight a in bits 24a+23:24a, with I in bits 24a+11:24a and Q in
               bits 24a+23:24a+12, each 12-bit two's complement Q1.11
pc_tuser[2:0]  stream k
pc_tuser[9:3]  group g
pc_tlast       high on the beat of stream K-1
============== ==================================================================

Stream k is stacked stream k, which belongs to the station s whose streams occupy k = base(s) to
base(s)+Nc(s)-1, with base(s) the sum of Nc over the stations with a lower index. Within a station the
streams follow the column order of its V matrix.

In every cycle where pc_tvalid is low, from the first rising core_clk edge with core_rst_n low onwards,
the precoder outputs take the values below. A core reset reaches the output stage one cycle late, because
the stage takes core_rst_n through one register, so pc_tvalid falls at the second edge of a reset and stays
low until the reset has ended.

========== ============================================ ============================================
Port       Release 1.1                                  Release 1.0.1
========== ============================================ ============================================
pc_tlast   low                                          free (the value of the last beat or an older one)
pc_tuser   zero                                         free (as pc_tlast)
pc_tdata   free                                         free
========== ============================================ ============================================

pc_tdata stays free because it comes straight from entry 0 of the four-entry output buffer, which has no
reset. It shows the last beat written into that entry or an older one, and is unknown until the first beat
after power-up.
Gating it as well would put 192 more gates on the output path for a value that no AXI4-Stream receiver reads.

Registers
---------

The AXI4-Lite slave decodes addresses 0x000 to 0x01C (12-bit byte addresses). Address bits 1:0 are not
decoded, so 0x005 reaches CTRL. Other addresses read as zero and ignore writes. csr_wstrb is ignored, so every write is a whole word. A write
takes effect in the cycle of its response. Every response is OKAY.

========= ============ ====== ==========================================================================
Address   Register     Access Fields
========= ============ ====== ==========================================================================
0x000     ID           RO     [31:16] 0x7B0F, [15:8] version 1, [7:0] LANES
0x004     CTRL         RW     [0] arm (write 1), [1] abort (write 1), [15:8] sounding number
0x008     SIZES        RW     [3:0] stations (1 to 8), [19:4] Nc minus one of station s in bits
                              4+2s+1:4+2s, [26:20] groups minus one (1 to 128 groups)
0x00C     DIAG_LOAD    RW     [17:0] sigma, the square root of the diagonal load lambda, unsigned, 12 fraction bits
0x010     STATUS       RO     [0] busy, [1] done, [2] armed, [7:4] error code, [8] saturation
0x014     IRQ_ENABLE   RW     [0] done, [1] error
0x018     IRQ_STATUS   RW1C   [0] done, [1] error
0x01C     CYCLES       RO     core cycles from the arm until busy falls, last sounding
========= ============ ====== ==========================================================================

Bits outside the fields read as zero and ignore writes. CTRL bits 0 and 1 read as zero. CTRL.sounding reads
back as written. A CTRL write with neither command bit only sets the sounding number. The core compares
reports with the number that it copied at the arm. Reset values are zero, except SIZES, which resets to one
station of one column and one group (0x00000001).

STATUS.busy is high from the arm until the last precoder beat has been accepted. After an error or an abort
it falls once the reconstructor, the compute and the precoder stream have finished, whatever the feedback
stream is doing. After an abort the precoder stream sends the beats that it holds (up to four, which can
begin the next group, or hold whole groups when K is one or two), then finishes the last group
begun, ending with pc_tlast, and sends nothing more. STATUS.busy falls only when the last of these beats
has been accepted, so a low pc_tready keeps it high. STATUS.done rises with the last accepted
precoder beat of a sounding that had no error or abort. STATUS.armed is high while reports are being
collected. STATUS.error and STATUS.saturation are cleared by an arm, and so is STATUS.done. An arm refused
with error 5 clears them too before it sets the error. Error 6 leaves a running sounding alone, and its
done still rises. csr_irq is high while any bit of IRQ_STATUS is set with its IRQ_ENABLE bit.
IRQ_STATUS.done is set with STATUS.done, and IRQ_STATUS.error with the first error.

CYCLES counts core_clk cycles from the arm's effect in the core until busy falls, so after a done, an error
or an abort it keeps the count at which busy fell. An arm refused with error 5 leaves it, and a core reset
clears it. CYCLES is a core-domain register, so a reset of the cfg domain alone leaves it at the last count.

An arm or an abort acts in the core two core_clk cycles after its write response appears, and STATUS
shows the arm from the response on. A change of the core's status shows in STATUS and IRQ_STATUS at the
next cfg_clk edge, so STATUS.done and IRQ_STATUS.done follow the last precoder beat within four core_clk
cycles.

Error codes
~~~~~~~~~~~

==== ==================================================================
Code Cause
==== ==================================================================
0    none
1    station index not below SIZES.stations
2    station repeated
3    Nc differs from SIZES
4    report length differs from SIZES
5    arm with invalid SIZES (no station, more than 8 stations, or K above 8)
6    write to SIZES, DIAG_LOAD or CTRL.arm while busy (the write changes nothing)
==== ==================================================================

Requests that meet
~~~~~~~~~~~~~~~~~~

====================================================== ===========================================
Case                                                   Outcome
====================================================== ===========================================
write and read in the same cycle                       both are served, and a read returns the
                                                       registers as they stand when its address is
                                                       taken. A read taken with the write returns
                                                       the value from before the write, and one
                                                       taken from the write's response on returns
                                                       the new value
arm and abort in one CTRL write                        abort wins, nothing is armed, the sounding
                                                       number is taken, and no error 6 is raised,
                                                       busy or not
abort while idle                                       no effect
arm while busy                                         error 6, the running sounding goes on
write to SIZES, DIAG_LOAD or CTRL.arm as busy falls    refused with error 6 exactly when a STATUS
                                                       read taken in the same cycle shows busy
abort as the last precoder beat is accepted            a done if the abort's write response
                                                       appears no earlier than the beat's
                                                       transfer, otherwise aborted without a done
abort as a report error takes effect                   either may win, so STATUS.error holds the
                                                       code or stays 0
write to IRQ_STATUS in the cycle that sets a bit       the new bit stays set
write while either domain is in reset                  held off: csr_awready and csr_wready stay low
                                                       until one cfg_clk cycle after both resets
                                                       have ended. A write offered when a core
                                                       reset begins can still be taken at the
                                                       first cfg_clk edge after the reset's first
                                                       edge, and it then acts one cfg_clk cycle
                                                       after both resets have ended
two reports on ``fb_`` (one transfer at a time)            handled in arrival order
pc_tready low                                          compute stalls, nothing is dropped
====================================================== ===========================================

Resets
------

Each domain has its own synchronous, active-low reset. core_rst_n must be held low for at least 8 core_clk
cycles and cfg_rst_n for at least 4 cfg_clk cycles. The resets may be applied alone or together, in any
order.

========== ===========================================================================================
Reset      Effect
========== ===========================================================================================
core_rst_n Ends any sounding in the core domain without a done, clears the stack control, the skid
           buffer and the output, and holds fb_tready and pc_tvalid low from the second core_clk edge
           with core_rst_n low (the core takes the reset through one register). Registers of the cfg domain
           keep their values, so IRQ_STATUS keeps its bits, and STATUS reads busy, armed, done and
           saturation as 0 and keeps its error code. No command is issued when the reset ends: the core
           takes the current state of the command toggles as its own. A reset whose first edge comes no
           more than two core_clk cycles after the last precoder beat can end the sounding without a
           done. The ingest takes the first beat after the reset as a header, so the MAC must be reset
           with the core domain, or resume with a header beat.
cfg_rst_n  Returns every register above to its reset value and clears the interrupt. The core domain
           goes on with the sounding it has, and no command is issued when the reset ends. STATUS
           reads the core's state again once the reset has ended. A done or error that is present when
           the reset ends, or arrives during it, sets no IRQ_STATUS bit, and STATUS shows it.
========== ===========================================================================================
