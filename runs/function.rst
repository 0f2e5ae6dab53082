Bench, coverage and mutants
===========================

The bench (tb/txbf_tb.sv) has twelve runs and compares every precoder beat bit for bit with the cases that
the model writes. ``signoff run signoff/txbf.toml --only lock,design,bench,coverage,mutants``:

============= ======================================================= ==================
Check         Result                                                  Run
============= ======================================================= ==================
bench         12 of 12 runs pass, 16 to 19 s of simulation             1cea39c, 80ff560
coverage      lines 99.2%, branches 98.4% (limit 90%)                  1cea39c
mutants       27 of 30 caught, 16 of 20 in control logic               c0e3c39
============= ======================================================= ==================

The workload run at three lanes prints lanes 3, group_cycles 858.3, sounding_cycles 110,596 and
sounding_total_cycles 126,520.

The first mutant run failed before it drew a mutant: with no mutant on, every run failed on the design as
Yosys reads it (workload, group 0 stream 0: weight 0 I 738 Q 32 against the model's I 45 Q -858, and stream
1 all zero). Each module read by Yosys was swapped alone into the Verilator build, and only txbf_ingest
failed. Its SNR mantissas were written through a part-select at a variable offset
(``scale_m[20*field_column +: 20] <= mantissa``). Yosys reads it correctly, but writes it back as a select
at a negative offset that Verilator evaluates as zero, so only column 0 was ever loaded. The write now goes
through fixed slices in a loop (ec67852), the whole Yosys-read design passes all twelve runs, and the
mutant run draws and judges its mutants.

Survivors of that run:

======================================================== =========== ====================================
Mutant                                                   Kind        Place
======================================================== =========== ====================================
constant bit of ``s3_valid_q <= 1'b0``                   all         txbf_coef.sv:136
``state != L_IDLE || s1_valid || s2_valid`` stuck at 0   all         txbf_recon.sv:876
qr_start stuck at 0 in the reset branch                  all         txbf_seq.sv:581
constant bit in the skid buffer's loop                   control     txbf_out.sv:337
``column < k_streams`` stuck at 1                        control     txbf_opnd.sv:421
write enable of x_im_q inverted                          control     txbf_opnd.sv:456
``!m2_scale`` stuck at 1                                 control     txbf_recon.sv:828
======================================================== =========== ====================================

The bars pass, but each survivor still needs a better test; that work is open.

From a random start state (``+verilator+rand+reset+2``) the RTL assertions fired at time 0, since they were
gated by the registered reset, which is itself random before the first edge. They are now gated by the
core reset port as well (80ff560), and all 48 runs (twelve runs, seeds 1 to 4) pass from random starts.
