{
  "top": "attock_pic",
  "files": [
    "rtl/attock_pkg.sv",
    "rtl/attock_tables_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_1p_512x32.sv",
    "rtl/sram_2p_512x32.sv",
    "rtl/clock_control.sv",
    "rtl/ring_node.sv",
    "rtl/register_file.sv",
    "rtl/channel_estimator.sv",
    "rtl/chip_buffer.sv",
    "rtl/pn_seek.sv",
    "rtl/regen_lane.sv",
    "rtl/lane_sum.sv",
    "rtl/sum_port.sv",
    "rtl/cancel_output.sv",
    "rtl/pass_control.sv",
    "rtl/attock_pic.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.477,
      "target_ns": 8.477
    },
    {
      "port": "ring_in_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "attock_tb",
    "files": [
      "tb/attock_tb.sv"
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
      "+test=paths",
      "+test=stalls",
      "+test=boundaries",
      "+test=fingers",
      "+test=wake",
      "+test=resets",
      "+test=edges",
      "+test=mixed",
      "+test=resets +period_ns=8.9",
      "+test=edges +period_ns=9.3"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/attock/window.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/setup.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "window_cycles_per_pass",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
