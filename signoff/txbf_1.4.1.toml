# Release 1.4.1: release 1.4 with the ingest's repair (a report under way at an arm is discarded up to
# its fb_tlast, eco/txbf_1.4.1_rtl.patch) and scan_en timed in the shift mode, synthesized and laid out
# again by the flow of 1.4 in its footprint. The design is the patched copy that make writes.
include = ["signoff/txbf.limits.toml", "signoff/txbf_supply.toml"]
design = "$copy/design.json"
related_clocks = [["core_clk", "cfg_clk"]]
patience = 2

# layout: the routed layout that is judged; a trial layout can be named with -D layout=FOLDER
[vars]
copy = "build/eco/1.4.1"
layout = "build/flow/results/asap7/txbf/release_1.4.1_eco"

[files]
synth = "build/flow/synth_eco_1.4.1/txbf.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

# The footprint of the routed database of 1.4; inside the outline everything may change
[frozen]
start = "build/flow/results/asap7/txbf/release_1.4_eco/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]

[[mode]]
name = "func"
sdc = ["constraints/txbf_func_1.3.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/txbf_shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and the eight chains are put in after the floorplan, and scan_out is tied low in the RTL"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch where scan chain 0 passes from the cfg_clk flops to the core_clk flops; it holds the data for half a cycle of the launching clock"

[[allow]]
what = "constant_output"
names = ["csr_bresp", "csr_rresp"]
reason = "every AXI4-Lite response is OKAY; unmapped addresses read as zero and ignore writes"

[[allow]]
what = "unread_input"
names = ["csr_awaddr[0]", "csr_awaddr[1]", "csr_araddr[0]", "csr_araddr[1]"]
reason = "registers are whole words, so address bits 1:0 are not decoded"

[[allow]]
what = "unread_input"
names = ["csr_wstrb", "csr_wdata[27]", "csr_wdata[28]", "csr_wdata[29]", "csr_wdata[30]", "csr_wdata[31]"]
reason = "every write is a whole word, so the strobes are ignored, and no register has a field above bit 26"

# The faster grade's clocks: the locked limits give the longest periods, these goals the grade's own
[[goal]]
figure = "period_ns"
max = 0.833

[[goal]]
figure = "period_cfg_clk_ns"
max = 1.666

# Power at 1.2 GHz on the workload and cell area with the spares, as for 1.4
[[goal]]
figure = "power_mw"
max = 68.0

[[goal]]
figure = "cell_area_um2"
max = 21000
