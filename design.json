{
  "top": "rxll",
  "files": [
    "rtl/rxll_sync.sv",
    "rtl/rxll_reset_sync.sv",
    "rtl/rxll_clock_gate.sv",
    "rtl/rxll_sram_64x256.sv",
    "rtl/rxll_sram_64x28.sv",
    "rtl/rxll_capture.sv",
    "rtl/rxll_elastic_buffer.sv",
    "rtl/rxll_flit_assembly.sv",
    "rtl/rxll_crc.sv",
    "rtl/rxll_fec.sv",
    "rtl/rxll_seq_check.sv",
    "rtl/rxll_window.sv",
    "rtl/rxll_msg_out.sv",
    "rtl/rxll_credit.sv",
    "rtl/rxll_regs.sv",
    "rtl/rxll.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.8889, "target_ns": 0.8889},
    {"port": "rx_fclk_a", "period_ns": 0.8886, "target_ns": 0.8886},
    {"port": "rx_fclk_b", "period_ns": 0.8886, "target_ns": 0.8886},
    {"port": "cfg_clk", "period_ns": 1.7778, "target_ns": 1.7778}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rx_rst_a_n", "active": "low", "sync": false},
    {"port": "rx_rst_b_n", "active": "low", "sync": false},
    {"port": "cfg_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "rxll_tb",
    "files": ["tb/rxll_tb_pkg.sv", "tb/rxll_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=x10",
      "+test=fec",
      "+test=replay",
      "+test=r2",
      "+test=ppm +ppm=300",
      "+test=reset_half",
      "+test=reset_core",
      "+test=reset_cfg",
      "+test=regs",
      "+test=realign",
      "+test=pairing"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/rxll_model.py",
  "macros": ["fakeram7_64x256", "fakeram7_64x28"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/rxll_func.sdc"]},
  "goal": {"figure": "bench_flits_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
