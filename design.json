{
  "top": "txbf",
  "files": [
    "rtl/txbf_tables_pkg.sv",
    "rtl/txbf_clock_gate.sv",
    "rtl/txbf_sram.sv",
    "rtl/txbf_csr.sv",
    "rtl/txbf_ingest.sv",
    "rtl/txbf_recon.sv",
    "rtl/txbf_stack.sv",
    "rtl/txbf_opnd.sv",
    "rtl/txbf_coef.sv",
    "rtl/txbf_lane.sv",
    "rtl/txbf_tri.sv",
    "rtl/txbf_seq.sv",
    "rtl/txbf_out.sv",
    "rtl/txbf.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.941, "target_ns": 0.941},
    {"port": "cfg_clk", "period_ns": 1.882, "target_ns": 1.882}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": true},
  "more_resets": [
    {"port": "cfg_rst_n", "active": "low", "sync": true}
  ],
  "bench": {
    "top": "txbf_tb",
    "files": ["tb/txbf_tb.sv"],
    "inc": ["tb"],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=sizes",
      "+test=stress +seed=11",
      "+test=numerics",
      "+test=errors",
      "+test=abort +seed=12",
      "+test=reset_core +seed=13",
      "+test=reset_cfg +seed=14",
      "+test=reset_both +seed=15",
      "+test=crossing",
      "+test=csr +seed=16",
      "+test=order"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/txbf_model.py",
  "macros": ["fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/txbf_func.sdc"]},
  "goal": {"figure": "group_cycles_times_lanes", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
