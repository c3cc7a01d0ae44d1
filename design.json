{
  "top": "zsr_chip",
  "files": [
    "rtl/zsr_pkg.sv",
    "rtl/synchronizer.sv",
    "rtl/reset_sync.sv",
    "rtl/reset_release.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/scan_out_mux.sv",
    "rtl/sram_256x64.sv",
    "rtl/input_bank.sv",
    "rtl/output_bank.sv",
    "rtl/test_control.sv",
    "rtl/clock_divider.sv",
    "rtl/link_receiver.sv",
    "rtl/link_fifo.sv",
    "rtl/config_bank.sv",
    "rtl/page_writer.sv",
    "rtl/scanner.sv",
    "rtl/compactor.sv",
    "rtl/run_length_coder.sv",
    "rtl/zsr_core.sv",
    "rtl/zsr_chip.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.299,
      "target_ns": 7.299
    },
    {
      "port": "link_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "test_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "zsr_chip_tb",
    "files": [
      "tb/zsr_model_pkg.sv",
      "tb/zsr_chip_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 6,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=dense",
      "+test=backpressure",
      "+test=config",
      "+test=link_protocol",
      "+test=link_reset",
      "+test=core_reset",
      "+test=chip_reset",
      "+test=reset_sweep",
      "+test=test_mode",
      "+test=overrun"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/zsr_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "sdc/func.sdc"
    ]
  },
  "goal": {
    "figure": "page_cycles_times_width",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
