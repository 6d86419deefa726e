{
  "top": "sos_top",
  "files": [
    "build/eco/src/rtl/sos_cg.sv",
    "build/eco/src/rtl/sos_sync.sv",
    "build/eco/src/rtl/sos_rst_sync.sv",
    "build/eco/src/rtl/sos_sram.sv",
    "build/eco/src/rtl/sos_win.sv",
    "build/eco/src/rtl/sos_merge.sv",
    "build/eco/src/rtl/sos_bank_tile.sv",
    "build/eco/src/rtl/sos_row_port.sv",
    "build/eco/src/rtl/sos_col_port.sv",
    "build/eco/src/rtl/sos_det_fifo.sv",
    "build/eco/src/rtl/sos_fill.sv",
    "build/eco/src/rtl/sos_hd.sv",
    "build/eco/src/rtl/sos_pick.sv",
    "build/eco/src/rtl/sos_sched.sv",
    "build/eco/src/rtl/sos_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.3,
      "target_ns": 7.3
    },
    {
      "port": "chan_clk",
      "period_ns": 15.625,
      "target_ns": 15.625
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "chan_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sos_tb",
    "files": [
      "build/eco/src/tb/sos_tb_pkg.sv",
      "build/eco/src/tb/sos_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 7,
    "plusargs": [
      "+test=workload",
      "+test=collide",
      "+test=pause",
      "+test=backpressure",
      "+test=rst_main",
      "+test=rst_chan",
      "+test=config",
      "+test=early_stall"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/sos_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/sos_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_set_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
