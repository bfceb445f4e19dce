{
  "top": "pps_ctx",
  "files": [
    "rtl/pps_clock_gate.sv",
    "rtl/pps_sram_1p.sv",
    "rtl/pps_ctx_arbiter.sv",
    "rtl/pps_ctx_queue.sv",
    "rtl/pps_ctx_response.sv",
    "rtl/pps_ctx.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8888,
      "target_ns": 0.8888
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "pps_tb",
    "files": [
      "rtl/pps_pkg.sv",
      "rtl/pps_sram_2p.sv",
      "rtl/pps_lane_buffer.sv",
      "rtl/pps_lane_config.sv",
      "rtl/pps_lane_context.sv",
      "rtl/pps_lane_events.sv",
      "rtl/pps_lane_input.sv",
      "rtl/pps_lane_read.sv",
      "rtl/pps_lane_scan.sv",
      "rtl/pps_lane_scan_compare.sv",
      "rtl/pps_lane_scan_event.sv",
      "rtl/pps_lane_scan_grammar.sv",
      "rtl/pps_lane_scan_lowest.sv",
      "rtl/pps_lane_scan_select.sv",
      "rtl/pps_lane_scan_tables.sv",
      "rtl/pps_lane_scan_window.sv",
      "rtl/pps_lane.sv",
      "rtl/pps_sync.sv",
      "rtl/pps_top_egress.sv",
      "rtl/pps_top_feed.sv",
      "rtl/pps_top_ingress.sv",
      "rtl/pps_top_regport.sv",
      "rtl/pps_top_regs.sv",
      "rtl/pps_top_reset.sv",
      "rtl/pps_slice.sv",
      "rtl/models/fakeregfile_128x64.sv",
      "tb/models/ICGx1_ASAP7_75t_R.sv",
      "tb/pps_ref_pkg.sv",
      "tb/pps_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=registers",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=flow_reuse,egress_edges",
      "+test=lane_move,shared_burst",
      "+test=swap,flow_affinity",
      "+test=power_up,five_flows,long_packets,ctx_sweep",
      "+test=dense",
      "+test=stale_copy,save_overtake,event_burst,event_burst_flows,answered_reset,disable_mid_packet"
    ],
    "instance": "dut.u_ctx"
  },
  "spec": "doc/spec.rst",
  "model": "tb/pps_ref_pkg.sv",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/pps_ctx/config.mk",
    "sdc": [
      "constraints/pps_ctx.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
