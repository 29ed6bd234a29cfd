{
  "top": "manatee_hsr",
  "files": [
    "rtl/hsr_pkg.sv",
    "rtl/*.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 13.333, "target_ns": 13.333},
    {"port": "pclk", "period_ns": 25.0, "target_ns": 25.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "presetn", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "hsr_tb",
    "files": ["tb/*.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": null,
    "plusargs": [
      "+test=workload",
      "+test=five_lines",
      "+test=write_heavy",
      "+test=forwarding +seed=10",
      "+test=clip_directed +seed=2",
      "+test=freelist +seed=3",
      "+test=full_pool +seed=4",
      "+test=edge +seed=5",
      "+test=core_reset,reset_tile,apb_reset_snapshot +seed=6",
      "+test=apb_reset +seed=7",
      "+test=reset_cdc,core_reset_ctrl +seed=8",
      "+test=apb_regs,ctrl_tile +seed=9"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/hsr_model.py",
  "macros": [
    {"name": "sky130_sram_2kbyte_1rw1r_32x512_8", "model": "tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv"},
    {"name": "hsr_lane"}
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "Makefile",
    "sdc": ["constraints/manatee_hsr.sdc"]
  },
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
