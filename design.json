{
  "top": "weta_tgx",
  "files": [
    "rtl/tgx_pkg.sv",
    "rtl/tgx_sync.sv",
    "rtl/tgx_afifo.sv",
    "rtl/tgx_link_side.sv",
    "rtl/tgx_desc_engine.sv",
    "rtl/tgx_frame_builder.sv",
    "rtl/tgx_rx_hold.sv",
    "rtl/tgx_checker.sv",
    "rtl/tgx_port_stats.sv",
    "rtl/tgx_port.sv",
    "rtl/tgx_icg.sv",
    "rtl/tgx_sram_256x128.sv",
    "rtl/tgx_apb_bridge.sv",
    "rtl/tgx_regs.sv",
    "rtl/tgx_tag_pool.sv",
    "rtl/tgx_ctx.sv",
    "rtl/tgx_desc_store.sv",
    "rtl/tgx_mlog.sv",
    "rtl/tgx_gate_ctrl.sv",
    "rtl/weta_tgx.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "p0_link_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    },
    {
      "port": "p1_link_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    },
    {
      "port": "p2_link_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    },
    {
      "port": "p3_link_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    },
    {
      "port": "p4_link_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    },
    {
      "port": "p5_link_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    },
    {
      "port": "p6_link_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    },
    {
      "port": "p7_link_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    },
    {
      "port": "clk_apb",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_apb_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p0_link_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p1_link_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p2_link_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p3_link_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p4_link_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p5_link_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p6_link_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p7_link_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "weta_tgx_tb",
    "files": [
      "model/tgx_model_pkg.sv",
      "tb/tgx_tb_pkg.sv",
      "tb/tgx_apb_master.sv",
      "tb/tgx_drive.sv",
      "tb/weta_tgx_tb.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload",
      "+test=start",
      "+test=stop,stop_waiting",
      "+test=core_reset",
      "+test=link_reset",
      "+test=errors,stopped_receive,stopped_stray",
      "+test=apb_reset",
      "+test=silent",
      "+test=regs",
      "+test=resets +seed=1",
      "+test=resets +seed=2",
      "+test=resets +seed=3"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/tgx_model_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "tgx_port"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/weta_tgx/config.mk",
    "sdc": [
      "constraints/weta_tgx.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_link_beats_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
