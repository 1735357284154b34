{
  "top": "tgx_port",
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
    "rtl/tgx_port.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "clk_link",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "link_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "weta_tgx_tb",
    "files": [
      "rtl/tgx_icg.sv",
      "rtl/tgx_sram_256x128.sv",
      "rtl/tgx_apb_bridge.sv",
      "rtl/tgx_regs.sv",
      "rtl/tgx_tag_pool.sv",
      "rtl/tgx_ctx.sv",
      "rtl/tgx_desc_store.sv",
      "rtl/tgx_mlog.sv",
      "rtl/tgx_gate_ctrl.sv",
      "rtl/weta_tgx.sv",
      "model/tgx_model_pkg.sv",
      "tb/tgx_tb_pkg.sv",
      "tb/tgx_apb_master.sv",
      "tb/tgx_drive.sv",
      "tb/weta_tgx_tb.sv"
    ],
    "inc": [],
    "data": [],
    "instance": "dut.u_port0",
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
  "spec": "doc/plan.rst",
  "model": "model/tgx_model_pkg.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/tgx_port/config.mk",
    "sdc": [
      "constraints/tgx_port.func.sdc"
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
