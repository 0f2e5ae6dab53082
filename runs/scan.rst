Scan shift check
================

txbf has full scan in eight chains. The layout flow swaps every flop for an SDFH scan flop after the
floorplan and stitches the chains by location after global placement, with a DLLx1 lockup latch where a
chain passes from the cfg_clk tree to the core_clk tree. The ASAP7 scan flop has only a QN output, so
every flop inverts and a chain's polarity depends on its flop count and on any inverters that repair
puts on it.

``make scan-sim SCAN_NETLIST=...`` checks a layout netlist in two steps (``scripts/scan_shift_sim.py``).
It first traces each chain from scan_in[i] through the SI and QN pins, lockup latches, buffers and
inverters to scan_out[i]. It fails on a broken or looping chain, a chain that ends at another port,
lengths that differ by more than one flop, a sequential cell on no chain, a change of clock tree without
a lockup latch on the launching clock, and a scan flop or clock gate whose SE does not come from
scan_en. It then writes the chain lengths and polarities for ``tb/txbf_scan_tb.sv`` and runs it in the
simulator on the netlist, in zero delay with the kit's cell models (specify blocks off, the L and SL
cells as renamed copies of the RVT models) and the fakeram model.

The testbench holds scan_en high, the resets inactive and every functional input low. Both clock ports
run at 10 ns as the shift constraints have them, and in every other cycle each leads the other by
100 ps. An xorshift pattern goes into all eight chains for the longest chain plus 512 cycles, and each
scan_out bit is compared with the bit that went in one chain length earlier, inverted where the chain
inverts. That makes 513 compared bits per chain. A bit that is unknown counts as a mismatch.

Results
-------

Both netlists come from the layout run of 08:28 on the netlist synthesized at commit bf49561, with the
flow scripts as they stood then (between commits 77df046 and beed932). The placed netlist was written from
``build/flow/results/asap7/txbf/base/3_place.odb`` (sha1 18461bed) by ``flow/write_netlist.tcl``. The
routed netlist is that run's ``6_final.v`` (sha1 f04ae87d), written from ``6_final.odb``.

===== ====== ======================= ======================= ========== ============================
Chain Flops  Repeaters placed/routed Inverters placed/routed Polarity   Clocks
===== ====== ======================= ======================= ========== ============================
0     3,082  76 / 1,008              44 / 54                 true       141 cfg_clk, 2,941 core_clk
1     3,082  34 / 791                20 / 24                 true       core_clk
2     3,082  79 / 1,028              42 / 64                 true       core_clk
3     3,082  44 / 1,142              24 / 28                 true       core_clk
4     3,082  11 / 1,191              6 / 6                   true       core_clk
5     3,082  88 / 1,402              58 / 76                 true       core_clk
6     3,082  315 / 1,288             182 / 196               true       core_clk
7     3,082  73 / 2,791              42 / 48                 true       core_clk
===== ====== ======================= ======================= ========== ============================

Repeaters are the buffers and inverters between chain elements, 720 in the placed netlist and 10,641 in
the routed one. Most of the placed ones come from timing repair on the QN nets, and 9,770 of the routed
ones are hold buffers that the hold repair put on the short flop-to-flop hops. Chain 0 has the one lockup
latch (scan_lockup_0, on cfg_clk). All 24,656 scan flops are on a chain and all 2,314 clock gates
take scan_en.

================================= ================================================ ==========
Netlist                           Result                                           Wall time
================================= ================================================ ==========
placed (3_place.odb of 08:29)     PASS, 8 x 513 bits, no mismatch                  7 s
routed (6_final.v of 08:31)       PASS, 8 x 513 bits, no mismatch                  8 s
================================= ================================================ ==========

The trace takes 4 to 5 s and the simulation of 3,594 cycles 3 s on two threads, in 0.44 GB. A first
placed database of 08:04 (sha1 99961274, 2 to 12 repeaters per chain) also passed, with seeds 1 and 7.

Failing inputs
--------------

Each of these was run on a copy of the routed netlist. The first four must fail, and each did.

=============================================== ============================================================
Input                                           Outcome
=============================================== ============================================================
SI of chain 3's flop 1,500 left open            ``chain 3 is broken after flop
                                                \u_tri.re_q[0][1][2][11]$_DFFE_PP_ (1500 flops so far): its
                                                net _07761_ reaches 0 scan inputs``
SI pins of chain 5's flops 100 and 200 swapped  ``100 sequential cells on no chain`` and ``chain lengths
                                                differ by 100 flops``
one expected bit of chain 2 inverted            ``scan chain 2: mismatch in cycle 3300, expected 0, got 1``,
                                                and the simulator exits with 1 (``--flip 2,3300``)
lockup latch replaced by a buffer               the trace stops at ``chain 0 passes from cfg_clk ... to
                                                core_clk ... without a lockup latch on cfg_clk``, and the
                                                simulation alone, given the chain figures of the good
                                                netlist, finds 132 mismatches on chain 0
scan_out_buffer_3 replaced by an inverter       chain 3 is traced as inverted and the simulation passes
=============================================== ============================================================

The last case is a check of the polarity handling, since every real chain happens to come out true. A
missing simulator, netlist or simulator command also ends the check with a failure.

Notes
-----

The shift constraints give both clocks 10 ns with rising edges together. With the 2:1 relation of func
mode the core_clk part of chain 0 would shift twice for each shift of its cfg_clk part, so shift needs the
1:1 relation and the testbench uses it. The 100 ps lead in alternate cycles stands in for the port skew
that the shift constraints allow, and it is what makes the missing lockup latch fail in simulation.

A zero-delay run could hide a real hold problem or show a false one where clock trees of different depth
meet. On a small case with 30 buffers and a clock gate ahead of the capturing flop the simulator showed
no shoot-through, and the routed netlist with its trees passes. Hold on the chains at the shift
frequency is left to the timing sign-off in shift mode.

Not checked here: capture cycles (scan_en low between shifts) and any test pattern beyond the flush, and
only seed 1 was run on the routed netlist. The check is not in CI.
