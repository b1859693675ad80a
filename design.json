{
  "top": "vmou",
  "files": [
    "rtl/vmou_pkg.sv",
    "rtl/vmou_clock_gate.sv",
    "rtl/vmou_sync.sv",
    "rtl/vmou_reset_sync.sv",
    "rtl/vmou_ram_128x64.sv",
    "rtl/vmou_ram_64x64.sv",
    "rtl/vmou_cam_entry.sv",
    "rtl/vmou_range_cam.sv",
    "rtl/vmou_snoop.sv",
    "rtl/vmou_regs.sv",
    "rtl/vmou_reg_port.sv",
    "rtl/vmou_intake.sv",
    "rtl/vmou_entry_table.sv",
    "rtl/vmou_domain.sv",
    "rtl/vmou_fence_queue.sv",
    "rtl/vmou_agen.sv",
    "rtl/vmou_issue.sv",
    "rtl/vmou_commit.sv",
    "rtl/vmou_replay.sv",
    "rtl/vmou.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.149, "target_ns": 1.149},
    {"port": "cfg_clk", "period_ns": 5.0, "target_ns": 5.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "cfg_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "vmou_tb",
    "files": ["tb/vmou_tb_pkg.sv", "tb/vmou_ref.sv", "tb/vmou_lsu_model.sv", "tb/vmou_reg_driver.sv", "tb/vmou_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=barriers",
      "+test=barrier_snoops",
      "+test=replays",
      "+test=credits_full",
      "+test=registers",
      "+test=core_reset_registers",
      "+test=reset_traffic",
      "+test=random_seeds",
      "+test=model_cases",
      "+test=ordering_cases",
      "+test=staging_floor"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/vmou_ref.sv",
  "macros": ["fakeregfile_128x64", "fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
