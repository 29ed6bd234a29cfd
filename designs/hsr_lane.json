{
  "top": "hsr_lane",
  "files": [
    "rtl/hsr_pkg.sv",
    "rtl/hsr_clock_gate.sv",
    "rtl/hsr_depth_eval.sv",
    "rtl/hsr_depth_difference.sv",
    "rtl/hsr_depth_rows.sv",
    "rtl/hsr_depth_interp.sv",
    "rtl/hsr_clipper.sv",
    "rtl/hsr_write_table.sv",
    "rtl/hsr_free_hand.sv",
    "rtl/hsr_span_queue.sv",
    "rtl/hsr_walker.sv",
    "rtl/hsr_resolver.sv",
    "rtl/hsr_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 13.333,
      "target_ns": 13.333
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "hsr_tb",
    "instance": "dut.u_lane0",
    "files": [
      "rtl/hsr_sync.sv",
      "rtl/hsr_reset_sync.sv",
      "rtl/hsr_sram_512x32.sv",
      "rtl/hsr_cdc_handshake.sv",
      "rtl/hsr_event_counter.sv",
      "rtl/hsr_control_apply.sv",
      "rtl/hsr_span_in.sv",
      "rtl/hsr_span_router.sv",
      "rtl/hsr_node_port.sv",
      "rtl/hsr_run_merge.sv",
      "rtl/hsr_apb_regs.sv",
      "rtl/manatee_hsr.sv",
      "tb/*.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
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
      "+test=core_reset,reset_tile +seed=6",
      "+test=apb_reset +seed=7",
      "+test=reset_cdc +seed=8",
      "+test=apb_regs,ctrl_tile +seed=9"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/hsr_model.py",
  "macros": [],
  "platform": "sky130hd",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/hsr_lane.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
