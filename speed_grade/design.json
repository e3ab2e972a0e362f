{
  "top": "monsoon_lbc",
  "files": [
    "rtl/lbc_sync.sv",
    "rtl/lbc_reset_sync.sv",
    "rtl/lbc_clock_gate.sv",
    "rtl/lbc_clock_mux.sv",
    "rtl/lbc_clock_div2.sv",
    "rtl/lbc_sram_128x64.sv",
    "rtl/lbc_sram_256x32.sv",
    "rtl/lbc_sram_64x28.sv",
    "rtl/lbc_regfile_128x64.sv",
    "rtl/lbc_pattern_ctrl.sv",
    "rtl/lbc_pattern_lane.sv",
    "rtl/lbc_capture_ctrl.sv",
    "rtl/lbc_capture_lane.sv",
    "rtl/lbc_mac8.sv",
    "rtl/lbc_corr_feeder.sv",
    "rtl/lbc_corr_cluster.sv",
    "rtl/lbc_correlator.sv",
    "rtl/lbc_mac18x24.sv",
    "rtl/lbc_solver.sv",
    "rtl/lbc_coef_writer.sv",
    "rtl/lbc_sequencer.sv",
    "rtl/lbc_regs.sv",
    "rtl/lbc_ahb_slave.sv",
    "rtl/monsoon_lbc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "rx_fclk",
      "period_ns": 1.818,
      "target_ns": 1.818
    },
    {
      "port": "hclk",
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
      "port": "rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "monsoon_lbc_tb",
    "files": [
      "tb/lbc_tb_pkg.sv",
      "tb/monsoon_lbc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1 +rx_period_ns=1.818 +hclk_period_ns=4.0",
      "+test=registers +seed=1 +rx_period_ns=1.818 +hclk_period_ns=4.0",
      "+test=interrupts +seed=1 +rx_period_ns=1.818 +hclk_period_ns=4.0",
      "+test=resets +seed=1 +rx_period_ns=1.818 +hclk_period_ns=4.0",
      "+test=resets +seed=2 +rx_period_ns=1.818 +hclk_period_ns=4.0",
      "+test=errors +seed=1 +rx_period_ns=1.818 +hclk_period_ns=4.0",
      "+test=latency +seed=1 +rx_period_ns=1.818 +hclk_period_ns=4.0",
      "+test=latency +seed=2 +rx_period_ns=1.818 +hclk_period_ns=4.0",
      "+test=fullscale +seed=2 +rx_period_ns=1.818 +hclk_period_ns=4.0",
      "+test=recovery +seed=1 +rx_period_ns=1.818 +hclk_period_ns=4.0",
      "+test=testmode +seed=1 +rx_period_ns=1.818 +hclk_period_ns=4.0",
      "+test=coef_stall +seed=1 +rx_period_ns=1.818 +hclk_period_ns=4.0"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/lbc_model.py",
  "macros": [
    "fakeram7_128x64",
    "fakeregfile_128x64",
    "fakeram7_256x32",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/monsoon_lbc/setup.tcl",
    "sdc": [
      "constraints/monsoon_lbc_1100_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_calibration_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
