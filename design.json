{
  "top": "clinker_tic",
  "files": [
    "rtl/tic_sync.v",
    "rtl/tic_reset_sync.v",
    "rtl/tic_clock_gate.v",
    "rtl/tic_sram_1p_512x64.v",
    "rtl/tic_sram_1p_256x32.v",
    "rtl/tic_sram_2p_512x32.v",
    "rtl/tic_sram_2p_512x16.v",
    "rtl/tic_interleave.v",
    "rtl/tic_puncture.v",
    "rtl/tic_chest.v",
    "rtl/tic_regen.v",
    "rtl/tic_ls.v",
    "rtl/tic_irc.v",
    "rtl/tic_eq_bm.v",
    "rtl/tic_eq_acs.v",
    "rtl/tic_dec_acs.v",
    "rtl/tic_engine_ctrl.v",
    "rtl/tic_engine.v",
    "rtl/tic_rx.v",
    "rtl/tic_landing.v",
    "rtl/tic_dispatch.v",
    "rtl/tic_outbuf.v",
    "rtl/tic_tx.v",
    "rtl/clinker_tic.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.8125,
      "target_ns": 7.8125
    },
    {
      "port": "fe_clk",
      "period_ns": 9.615,
      "target_ns": 9.615
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fe_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tic_tb",
    "files": [
      "tb/tic_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=schemes",
      "+test=backpressure +seed=2",
      "+test=backpressure +seed=5",
      "+test=malformed",
      "+test=core_reset",
      "+test=core_reset +seed=4",
      "+test=fe_reset",
      "+test=fe_reset +seed=6",
      "+test=sweep +seed=1 +verilator+rand+reset+2 +verilator+seed+1",
      "+test=sweep +seed=7",
      "+test=paced"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/tic_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x16_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/clinker_tic_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_block_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
