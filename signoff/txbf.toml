# txbf sign-off configuration: paths and lists that follow the implementation
include = "signoff/txbf.limits.toml"
design = "design.json"
related_clocks = [["core_clk", "cfg_clk"]]

[files]
synth = "build/flow/synth_base/txbf.v"
def = "build/flow/results/asap7/txbf/base/6_final.def"
gds = "build/flow/results/asap7/txbf/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/txbf_func.sdc"]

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
