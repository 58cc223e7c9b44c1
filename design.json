{
  "top": "dfc_core",
  "files": [
    "rtl/dfc_clock_gate.sv",
    "rtl/dfc_sync.sv",
    "rtl/dfc_reset_sync.sv",
    "rtl/dfc_sram_256x256.sv",
    "rtl/dfc_sram_256x64.sv",
    "rtl/dfc_prefix_add.sv",
    "rtl/dfc_bf16_multiply.sv",
    "rtl/dfc_fp32_add.sv",
    "rtl/dfc_lane.sv",
    "rtl/dfc_tile.sv",
    "rtl/dfc_link_rx.sv",
    "rtl/dfc_link_tx.sv",
    "rtl/dfc_update.sv",
    "rtl/dfc_apb.sv",
    "rtl/dfc_regs.sv",
    "rtl/dfc_stash.sv",
    "rtl/dfc_weight_path.sv",
    "rtl/dfc_sequencer.sv",
    "rtl/dfc_collector.sv",
    "rtl/dfc_core.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "pclk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dfc_core_tb",
    "files": [
      "tb/dfc_tb_pkg.sv",
      "tb/dfc_tb_link_source.sv",
      "tb/dfc_tb_link_sink.sv",
      "tb/dfc_tb_update_engine.sv",
      "tb/dfc_tb_apb_master.sv",
      "tb/dfc_core_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=half_rate",
      "+test=single",
      "+test=backpressure",
      "+test=update",
      "+test=numerics",
      "+test=reset_clk",
      "+test=reset_pclk",
      "+test=apb",
      "+test=stress"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dfc_model.py",
  "macros": [
    "fakeram7_256x256",
    "fakeram_256x64",
    "dfc_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/core/config.mk",
    "sdc": [
      "constraints/dfc_core/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sample_cycles",
    "claimed": 552
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Pipeline implementation of multiply and accumulate double precision floating point operation (Russek, Wiatr)"
    ]
  }
}