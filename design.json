{
  "top": "argentite_txr",
  "files": [
    "rtl/txr_pkg.sv",
    "rtl/argentite_txr.sv",
    "rtl/txr_cabac_dec.sv",
    "rtl/txr_cabac_enc.sv",
    "rtl/txr_clock_ctrl.sv",
    "rtl/txr_clock_gate.sv",
    "rtl/txr_ctx_init.sv",
    "rtl/txr_cu_buffer.sv",
    "rtl/txr_dec_contexts.sv",
    "rtl/txr_dec_engine.sv",
    "rtl/txr_dec_load.sv",
    "rtl/txr_dec_tokens.sv",
    "rtl/txr_enc_engine.sv",
    "rtl/txr_enc_residual.sv",
    "rtl/txr_enc_tree.sv",
    "rtl/txr_pack.sv",
    "rtl/txr_rate_ctrl.sv",
    "rtl/txr_reg_port.sv",
    "rtl/txr_regs.sv",
    "rtl/txr_requant.sv",
    "rtl/txr_reset_sync.sv",
    "rtl/txr_rq_hide.sv",
    "rtl/txr_rq_lane.sv",
    "rtl/txr_sram_ctx.sv",
    "rtl/txr_sram_cu.sv",
    "rtl/txr_stc_ticks.sv",
    "rtl/txr_sync.sv",
    "rtl/txr_token_fifo.sv",
    "rtl/txr_unpack.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "reg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "stc_clk",
      "period_ns": 37.037,
      "target_ns": 37.037
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "stc_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "argentite_txr_tb",
    "files": [
      "tb/argentite_txr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=budget",
      "+test=findings",
      "+test=reset_core",
      "+test=reset_reg",
      "+test=reset_stc",
      "+test=reset_stc_log",
      "+test=reset_all +seed=1",
      "+test=reset_all +seed=2",
      "+test=regs",
      "+test=backpressure +seed=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/stream.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/argentite_txr_func.sdc"
    ]
  },
  "goal": {
    "figure": "decode_step_rate",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
