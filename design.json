{
  "top": "batroun_dau",
  "files": [
    "rtl/dau_pkg.sv",
    "rtl/dau_icg.sv",
    "rtl/dau_sync.sv",
    "rtl/dau_rst_sync.sv",
    "rtl/dau_timebase.sv",
    "rtl/dau_key.sv",
    "rtl/dau_predictor.sv",
    "rtl/dau_pred_array.sv",
    "rtl/dau_select.sv",
    "rtl/dau_admit.sv",
    "rtl/dau_cmd_fifo.sv",
    "rtl/dau_tag_store.sv",
    "rtl/dau_ingress.sv",
    "rtl/dau_refill.sv",
    "rtl/dau_cfg.sv",
    "rtl/dau_cpl.sv",
    "rtl/dau_ltable.sv",
    "rtl/dau_dispatch.sv",
    "rtl/dau_ht_bank.sv",
    "rtl/dau_np_store.sv",
    "rtl/batroun_dau.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.5,
      "target_ns": 7.5
    },
    {
      "port": "clk_host",
      "period_ns": 8.0,
      "target_ns": 8.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "batroun_dau_tb",
    "files": [
      "tb/batroun_dau_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=one_die",
      "+test=order",
      "+test=wrap",
      "+test=train",
      "+test=config",
      "+test=backpressure",
      "+test=race",
      "+test=reset",
      "+test=priority",
      "+test=ages",
      "+test=late_refill"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dau_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x16_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.mk",
    "sdc": [
      "flow/sdc/func.sdc",
      "flow/sdc/shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_admit_interval",
    "claimed": 2.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
