{
  "top": "cuillin_ical",
  "files": [
    "rtl/ical_clock_gate.sv",
    "rtl/ical_sync.sv",
    "rtl/ical_reset_sync.sv",
    "rtl/ical_sram_256x48.sv",
    "rtl/ical_sram_256x32.sv",
    "rtl/ical_column_tracker.sv",
    "rtl/ical_write_buffer.sv",
    "rtl/ical_input.sv",
    "rtl/ical_frame_store.sv",
    "rtl/ical_gather.sv",
    "rtl/ical_booth_rows.sv",
    "rtl/ical_csa_tree.sv",
    "rtl/ical_normalize.sv",
    "rtl/ical_lane.sv",
    "rtl/ical_reduce.sv",
    "rtl/ical_recal.sv",
    "rtl/ical_tables.sv",
    "rtl/ical_regs.sv",
    "rtl/ical_reg_port.sv",
    "rtl/cuillin_ical.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 7.27, "target_ns": 7.27},
    {"port": "cfg_clk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "cfg_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "cuillin_ical_tb",
    "files": ["tb/cuillin_ical_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=sparse",
      "+test=echoes",
      "+test=quiet",
      "+test=core_reset",
      "+test=cfg_reset",
      "+test=pages",
      "+test=arith",
      "+test=protocol",
      "+test=random_a",
      "+test=random_b",
      "+test=long_idle"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ical_model.py",
  "macros": ["RM_IHPSG13_1P_256x48_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/setup.tcl", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_column_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
