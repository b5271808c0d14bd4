{
  "top": "coruh_corr",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/acc_ram.sv",
    "rtl/acc_rmw.sv",
    "rtl/batch_slots.sv",
    "rtl/lane_weights.sv",
    "rtl/lane_sum.sv",
    "rtl/peak_detect.sv",
    "rtl/peak_pick.sv",
    "rtl/channel_ctrl.sv",
    "rtl/corr_channel.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/tdc_4ch.sv",
    "rtl/tdc_capture.sv",
    "rtl/chip_counter.sv",
    "rtl/photon_gate.sv",
    "rtl/photon_queue.sv",
    "rtl/code_ram.sv",
    "rtl/code_server.sv",
    "rtl/bus_repeater.sv",
    "rtl/sweep_control.sv",
    "rtl/peak_refine.sv",
    "rtl/echo_out.sv",
    "rtl/reg_port.sv",
    "rtl/reg_bridge.sv",
    "rtl/config_regs.sv",
    "rtl/coruh_corr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.5,
      "target_ns": 7.5
    },
    {
      "port": "reg_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tb_coruh_corr",
    "files": [
      "tb/corr_ref_pkg.sv",
      "tb/tb_coruh_corr.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=short_code",
      "+test=windows",
      "+test=peaks",
      "+test=backpressure",
      "+test=registers",
      "+test=latency",
      "+test=resets +verilator+rand+reset+2",
      "+test=runstop",
      "+test=scan_reset"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/coruh_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "tdc_4ch",
    "corr_channel"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/coruh_corr_flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_photon_rate_mcps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
