# txbf: the specification's limits (chert-txbf partition hand-off sheet).
# Paths and lists that follow the implementation stay in signoff/txbf.toml.

kind = "block"
kit = "asap7"
cells = 102000                 # planned about 51,000 placed cells; this ceiling is twice that

[limits]
ir_drop_pct = 3.0              # static IR drop, each rail (Targets)

[power]
macro_mw.fakeram_256x128 = 3.0 # 3.0 mW per SRAM (Targets); added to the macro's own Liberty power

[routing]
top_layer = "M7"               # signals on M1 to M7 (Floorplan: Layers)
top_supply_layer = "M9"        # M8 and M9 carry power

[timing]

# Clocks: the first entry that matches binds.
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.941              # 1.0625 GHz
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 1.882              # 531.25 MHz, synchronous 2:1
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0               # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.028]

# Port budgets: [min, max] in ns from the mean clock arrival at the registers.
[[timing.port]]
name = ["fb_*"]
modes = ["func"]
input_ns = [0.0, 0.376]        # feedback input delay (MAC abuts)
output_ns = [0.0, 0.376]

[[timing.port]]
name = ["pc_*"]
modes = ["func"]
input_ns = [0.0, 0.376]
output_ns = [0.0, 0.376]       # precoder output delay (TX baseband abuts)

[[timing.port]]
name = ["csr_*", "cfg_rst_n"]
modes = ["func"]
input_ns = [0.0, 1.035]        # AXI4-Lite at cfg_clk (fabric across the die)
output_ns = [0.0, 1.035]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0.0, 40.0]        # any other port in func (core_rst_n, scan): 40% of its clock, as at the abutments
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]          # tester budget at 100 MHz
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"   # every input, clocks too
load_ff = 4.0                  # every output

# Throughput, from the bench's sustained workload run (Hand-over; Function: Throughput).
[[goal]]
figure = "group_cycles_times_lanes"
value = "bench_group_cycles * bench_lanes"
max = 3200                     # at most 3,200 cycles per group divided by the lane count

[[goal]]
figure = "sounding_overhead_cycles"
value = "bench_sounding_cycles - 396000 / bench_lanes"
max = 5000                     # 104,000 cycles at four lanes, 137,000 at three

[[goal]]
figure = "bench_sounding_total_cycles"
max = 159375                   # 150 us at 1.0625 GHz

# Outline, fixed at RTL freeze (Floorplan: Outline). Die 470.178 x 120.960 um, core 465.858 x 116.640 um
# at 54% starting utilization; it never grows.
[[goal]]
figure = "die_area_um2"
max = 56873
