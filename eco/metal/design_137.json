{
  "top": "zsr_chip",
  "files": [
    "build/metal/source/rtl/zsr_pkg.sv",
    "build/metal/source/rtl/synchronizer.sv",
    "build/metal/source/rtl/reset_sync.sv",
    "build/metal/source/rtl/reset_release.sv",
    "build/metal/source/rtl/clock_gate.sv",
    "build/metal/source/rtl/clock_mux.sv",
    "build/metal/source/rtl/scan_out_mux.sv",
    "build/metal/source/rtl/sram_256x64.sv",
    "build/metal/source/rtl/input_bank.sv",
    "build/metal/source/rtl/output_bank.sv",
    "build/metal/source/rtl/test_control.sv",
    "build/metal/source/rtl/clock_divider.sv",
    "build/metal/source/rtl/link_receiver.sv",
    "build/metal/source/rtl/link_fifo.sv",
    "build/metal/source/rtl/config_bank.sv",
    "build/metal/source/rtl/page_writer.sv",
    "build/metal/source/rtl/scanner.sv",
    "build/metal/source/rtl/compactor.sv",
    "build/metal/source/rtl/run_length_coder.sv",
    "build/metal/source/rtl/zsr_core.sv",
    "build/metal/source/rtl/zsr_chip.sv"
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
      "build/metal/source/tb/zsr_model_pkg.sv",
      "build/metal/source/tb/zsr_chip_tb.sv"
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
  "spec": "doc/spare_cells.rst",
  "model": "build/metal/source/tb/zsr_model_pkg.sv",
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
