{
  "top": "yecla_lce",
  "files": [
    "rtl/lce_pkg.sv",
    "rtl/lce_sram_256x64.sv",
    "rtl/lce_clock_gate.sv",
    "rtl/lce_reset_sync.sv",
    "rtl/lce_window.sv",
    "rtl/lce_interp.sv",
    "rtl/lce_lane_feed.sv",
    "rtl/lce_intra_pred.sv",
    "rtl/lce_cur_block.sv",
    "rtl/lce_lane.sv",
    "rtl/lce_best.sv",
    "rtl/lce_line_store.sv",
    "rtl/lce_in_stream.sv",
    "rtl/lce_search.sv",
    "rtl/lce_out_stream.sv",
    "rtl/lce_regs.sv",
    "rtl/yecla_lce.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.8417,
      "target_ns": 0.8417
    },
    {
      "port": "clk_cfg",
      "period_ns": 1.6834,
      "target_ns": 1.6834
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "yecla_lce_tb",
    "files": [
      "tb/models/INVx1_ASAP7_75t_R.v",
      "tb/models/AO22x1_ASAP7_75t_R.v",
      "tb/models/ICGx1_ASAP7_75t_R.v",
      "tb/yecla_lce_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases",
      "tests/turnaround/figures"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +case=workload",
      "+test=static +case=static",
      "+test=clamp +case=clamp",
      "+test=halfpel +case=halfpel",
      "+test=stalls +case=stalls",
      "+test=backpressure +case=small",
      "+test=backpressure +case=narrow +seed=2",
      "+test=reset_core +case=small",
      "+test=reset_cfg +case=small",
      "+test=axil +case=tiny",
      "+test=tall +case=tall",
      "+test=edges +case=edges"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/lce_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/yecla_lce.cfg.tcl",
    "sdc": [
      "constraints/yecla_lce_func.sdc"
    ]
  },
  "goal": {
    "figure": "cycles_per_block_at_8_lanes",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "A MPEG-4 Video Codec Chip with Low Power Scheme for Mobile Application (Park et al., ITC-CSCC 2002), section 4"
    ]
  }
}
