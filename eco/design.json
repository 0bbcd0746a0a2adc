{
  "top": "srp",
  "files": [
    "build/eco/src/rtl/srp.sv",
    "build/eco/src/rtl/srp_array.sv",
    "build/eco/src/rtl/srp_clock_gate.sv",
    "build/eco/src/rtl/srp_column.sv",
    "build/eco/src/rtl/srp_control.sv",
    "build/eco/src/rtl/srp_ingest.sv",
    "build/eco/src/rtl/srp_lane.sv",
    "build/eco/src/rtl/srp_log_table.sv",
    "build/eco/src/rtl/srp_mbist.sv",
    "build/eco/src/rtl/srp_merge.sv",
    "build/eco/src/rtl/srp_output.sv",
    "build/eco/src/rtl/srp_reset_sync.sv",
    "build/eco/src/rtl/srp_ring.sv",
    "build/eco/src/rtl/srp_ring_bridge.sv",
    "build/eco/src/rtl/srp_ring_node.sv",
    "build/eco/src/rtl/srp_search.sv",
    "build/eco/src/rtl/srp_sram_1p.sv",
    "build/eco/src/rtl/srp_sram_2p.sv",
    "build/eco/src/rtl/srp_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "ring_clk",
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
    "top": "srp_tb",
    "files": [
      "build/eco/src/model/srp_model_pkg.sv",
      "build/eco/src/tb/srp_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=bist",
      "+test=reset_clk +seed=1",
      "+test=reset_ring +seed=2",
      "+test=ring",
      "+test=backpressure +seed=1",
      "+test=backpressure +seed=2",
      "+test=extremes",
      "+test=reset_clk +seed=3",
      "+test=reset_ring +seed=4",
      "+test=four_picks",
      "+test=bist_faults"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco/src/model/srp_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_slice_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
