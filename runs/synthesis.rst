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
122,025, 25% of the area). The operand registers keep the rows of the group in rotation, the channel of
the group in solve and one solve vector for every column, which the interleaved schedule needs. Synthesis
mapped each enabled register group to a flop with a hold multiplexer, and the compute unit benches showed
that inferred clock gates would remove about 17,600 cells at three lanes.

The estimate of this first synthesis said the 941 ps clock is met with 9 ps to spare. Its latest path
runs through the second multiplier stage of a lane (pipe_m1 to pipe_m2).

Clock gates
-----------

Run 6 of the runs table (clock gates inferred, new slice sites) was the first to take inferred clock
gates. Synthesis infers them by default from commit bf49561 on and connects the scan enable of every
inferred gate to scan_en. The RTL had not changed since 80ff560, whose netlist run 5 placed, and the
netlist went from 122,025 to 102,493 cells, which is 19,532 fewer and more than the benches predicted.
The placed count fell from 134,127 in run 5 to 110,590 in run 6, and every later run uses the gated
netlist.

The synthesis log of release 1.0.1 counts 2,227 inferred gates for 13,872 register bits, 37 of which
still keep a multiplexer, and leaves 147 bits in small groups without a gate. With the 87 gates of the
RTL's own wrappers the block has 2,314 clock gates. The synthesis estimate of that netlist meets the
clock with 23 ps to spare, on a path in the triangular array (u_tri exp_q to sigma_sat_q).

Release 1.0.1 by unit
---------------------

The figures below come from the release run of 0d4dda3 (release 1.0.1, run 15 of the runs table), which
was ``make signoff`` in a clean checkout. We read three files of that run's build folder with
scripts/report_units.py, which has not changed since that commit:

- the synthesized netlist, build/flow/synth_base/txbf.v (the same file as the flow's synthesis result),
- the placed DEF of ``make place-report``, build/flow/txbf_base_placed.def,
- the routed final DEF after the ECO, build/flow/results/asap7/txbf/base_eco/6_final.def.

The commands, run from this repository with build/ standing for the release run's build folder, were::

   lef=/opt/orfs/flow/platforms/asap7/lef
   CELL_LEFS="$lef/asap7sc7p5t_28_L_1x_220121a.lef $lef/asap7sc7p5t_28_SL_1x_220121a.lef
     $lef/asap7sc7p5t_28_R_1x_220121a.lef $lef/fakeram_256x128.lef"
   python3 scripts/report_units.py build/flow/synth_base/txbf.v --lef $CELL_LEFS
   python3 scripts/report_units.py build/flow/txbf_base_placed.def --lef $CELL_LEFS
   python3 scripts/report_units.py build/flow/results/asap7/txbf/base_eco/6_final.def --lef $CELL_LEFS

The script puts every cell outside the units into one group, (top and layout), and leaves out taps, fill
and decaps. We split that group by the prefix of the instance name, which tells what made the cell, with
this command on each DEF::

   python3 - build/flow/results/asap7/txbf/base_eco/6_final.def $CELL_LEFS <<'EOF'
   import collections, re, sys
   sys.path.insert(0, "scripts")
   from report_units import def_cells, read_lef_sizes, unit_of
   sizes = read_lef_sizes(sys.argv[2:])
   groups = collections.defaultdict(lambda: [0, 0.0])
   for name, master in def_cells(sys.argv[1]):
       if re.match(r"TAPCELL|FILLER|DECAP", master):
           key = re.sub(r"x.*|_ASAP7.*", "", master)
       elif unit_of(name) == "(top and layout)":
           key = re.sub(r"_?\d.*", "", name) or "(synthesized)"
       else:
           continue
       groups[key][0] += 1
       groups[key][1] += sizes[master]
   for key, (cells, area) in sorted(groups.items()):
       print(f"{key:20} {cells:7d} {area:9.1f}")
   EOF

The table gives the cells and their area in um2, taken from the LEF outlines:

============================================ =========== ======= ======== ======= ======== =======
Unit or kind of cell                         Synthesized um2     Placed   um2     Routed   um2
============================================ =========== ======= ======== ======= ======== =======
u_opnd                                       16,457      3,535   16,390   4,179   16,359   4,178
u_recon                                      25,174      3,726   24,468   3,995   24,295   3,990
u_coef                                       12,052      1,792   11,891   1,936   11,840   1,935
u_tri                                        6,281       1,257   6,214    1,466   6,149    1,467
g_lane[0].u_lane                             7,946       1,102   7,750    1,125   7,624    1,117
g_lane[1].u_lane                             7,951       1,096   7,782    1,122   7,690    1,117
g_lane[2].u_lane                             7,268       1,007   7,079    1,033   6,957    1,026
u_out                                        5,888       911     5,854    1,013   5,830    1,013
u_seq                                        3,125       439     3,080    485     3,063    485
u_stack less its banks                       3,193       510     3,125    601     3,098    599
u_ingest                                     2,491       368     2,453    404     2,432    402
u_csr                                        905         129     876      146     876      145
top level, synthesized                       3,754       436     3,521    419     3,496    424
clock tree (``clkbuf``, ``cfg_clk_delay``)                                        3,560    493
hold buffers (``hold``)                                          3        0.2     13,748   1,065
repair buffers (``rebuffer``, ``load_slew``)                     7,795    532     8,511    622
logic rebuilt by repair (``remap``)                              1,442    122     2,407    234
port buffers (``input``, ``output``)                             323      28      323      28
scan enable tree, scan buffers, lockup latch                       1,231    125     1,228    113
tie cells (``txbf_``)                                            4        0.2     4        0.2
standard cells                               102,485     16,306  111,281  18,731  129,490  20,454
banks (8 x fakeram_256x128)                  8           11,236  8        11,236  8        11,236
total of the script                          102,493     27,542  111,289  29,967  129,498  31,690
taps                                                             6,665    194     6,665    194
fill                                                                              63,778   1,326
decaps                                                                            83,230   17,312
============================================ =========== ======= ======== ======= ======== =======

The rows above standard cells add up to it. The routed netlist 6_final.v gives the same script output as
the routed DEF.

The figures agree with those already recorded for 1.0.1. The 102,485 synthesized standard cells are the
synthesized cells of the sign-off run (*Release sign-off runs*, Figures) and of the README. The synthesis
log counts 102,493 cells and 27,313.5 um2 because it counts the eight banks as cells, at their Liberty
area of 1,375.9 um2 each, where the script takes the LEF outline of 16.72 x 84 um (1,404.5 um2). Both
give 16,306 um2 of standard cells. The 111,281 placed cells are the count of run 15 in the runs table,
without the 6,665 taps. The routed standard-cell area of 20,454 um2 is sign-off's cell area (20,453.9 um2
in the release run), so sign-off counts the same cells, without banks, taps, fill and decaps. The routed
SLVT share that the script prints, 12.4%, is the README's figure. No routed cell count had been recorded
before.

Layout adds 27,005 standard cells to the synthesized netlist, and half of them are hold buffers. Hold
repair added 3 at placement, 9,589 after the clock tree, 3,163 after global routing and 993 in the routed
ECO. From placement to routing the count grows by 18,209 cells, mostly these hold buffers and the 3,560
buffers of the clock trees. The ten cfg_clk_delay buffers at the root of the cfg_clk tree balance it
against core_clk, as in run 12 of the runs table (trees balanced, outline frozen).

The units lose 2,518 of their cells (2.6%) between synthesis and routing, because repair removes buffers
that synthesis put in and rebuilds cones of logic under new names at the top level (the rebuilt logic
row). Their area still grows by 1,604 um2, since the scan swap replaces all 24,656 flops with scan flops,
which adds 1,798 um2. The decaps take 17,312 um2, most of the core that cells and banks leave free.