{
  "top": "sos_top",
  "files": [
    "rtl/sos_cg.sv",
    "rtl/sos_sync.sv",
    "rtl/sos_rst_sync.sv",
    "rtl/sos_sram.sv",
    "rtl/sos_win.sv",
    "rtl/sos_merge.sv",
    "rtl/sos_bank_tile.sv",
    "rtl/sos_row_port.sv",
    "rtl/sos_col_port.sv",
    "rtl/sos_det_fifo.sv",
    "rtl/sos_fill.sv",
    "rtl/sos_hd.sv",
    "rtl/sos_pick.sv",
    "rtl/sos_sched.sv",
    "rtl/sos_top.sv"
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
      "tb/sos_tb_pkg.sv",
      "tb/sos_tb.sv"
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
      "+test=rst_twice_a",
      "+test=rst_twice_b",
      "+test=rst_chan_main"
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
