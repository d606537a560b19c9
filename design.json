{
  "top": "edec_top",
  "files": [
    "rtl/edec_sync.sv",
    "rtl/edec_reset_sync.sv",
    "rtl/edec_clock_gate.sv",
    "rtl/edec_sram.sv",
    "rtl/edec_pipe.sv",
    "rtl/edec_regs.sv",
    "rtl/edec_cfg_sync.sv",
    "rtl/edec_distributor.sv",
    "rtl/edec_merger.sv",
    "rtl/edec_inbuf.sv",
    "rtl/edec_unstuff.sv",
    "rtl/edec_mqdec.sv",
    "rtl/edec_ctx_table.sv",
    "rtl/edec_ctxsel.sv",
    "rtl/edec_bitmap.sv",
    "rtl/edec_sequencer.sv",
    "rtl/edec_packer.sv",
    "rtl/edec_engine.sv",
    "rtl/edec_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 7.14, "target_ns": 7.14},
    {"port": "reg_clk", "period_ns": 40.0, "target_ns": 40.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "reg_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "edec_tb",
    "files": ["tb/edec_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=truncation",
      "+test=geometry",
      "+test=errors",
      "+test=large",
      "+test=carry",
      "+test=short_blocks",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=stalls +seed=1",
      "+test=registers"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/edec_model.py",
  "macros": ["RM_IHPSG13_1P_256x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/edec_func.sdc"]},
  "goal": {"figure": "bench_loop_decisions_per_kcycle", "claimed": 1000},
  "lineage": {"kind": "own", "documents": ["A Hardware Entropy Decoder for Scalable Video"]}
}
