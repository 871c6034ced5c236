{
  "top": "tern_cfl",
  "files": [
    "rtl/cfl_sync.sv",
    "rtl/cfl_sync_clear.sv",
    "rtl/cfl_clock_gate.sv",
    "rtl/cfl_reset_select.sv",
    "rtl/cfl_sram_256x256.sv",
    "rtl/cfl_rf_128x64.sv",
    "rtl/cfl_slot_bank.sv",
    "rtl/cfl_update_in.sv",
    "rtl/cfl_issue.sv",
    "rtl/cfl_merge.sv",
    "rtl/cfl_dirty_list.sv",
    "rtl/cfl_emit.sv",
    "rtl/cfl_regs.sv",
    "rtl/cfl_reg_port.sv",
    "rtl/tern_cfl.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.9697, "target_ns": 0.9697},
    {"port": "clk_reg", "period_ns": 5.0, "target_ns": 5.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_reg_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "tern_cfl_tb",
    "files": ["tb/tern_cfl_tb.sv"],
    "inc": ["tb"],
    "data": ["tests/cases"],
    "seconds": 2,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=backlog",
      "+test=latency",
      "+test=bursts",
      "+test=bank_conflicts",
      "+test=single_entry",
      "+test=credit",
      "+test=regport",
      "+test=reset_clk",
      "+test=reset_reg",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/tern_cfl_model.py",
  "macros": ["fakeram7_256x256", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/tern_cfl/setup.tcl", "sdc": ["constraints/tern_cfl_func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
