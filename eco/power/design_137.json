{
  "top": "zsr_chip",
  "files": [
    "build/r16/source/rtl/zsr_pkg.sv",
    "build/r16/source/rtl/synchronizer.sv",
    "build/r16/source/rtl/reset_sync.sv",
    "build/r16/source/rtl/reset_release.sv",
    "build/r16/source/rtl/clock_gate.sv",
    "build/r16/source/rtl/clock_mux.sv",
    "build/r16/source/rtl/scan_out_mux.sv",
    "build/r16/source/rtl/sram_256x64.sv",
    "build/r16/source/rtl/input_bank.sv",
    "build/r16/source/rtl/output_bank.sv",
    "build/r16/source/rtl/test_control.sv",
    "build/r16/source/rtl/clock_divider.sv",
    "build/r16/source/rtl/link_receiver.sv",
    "build/r16/source/rtl/link_fifo.sv",
    "build/r16/source/rtl/config_bank.sv",
    "build/r16/source/rtl/page_writer.sv",
    "build/r16/source/rtl/scanner.sv",
    "build/r16/source/rtl/compactor.sv",
    "build/r16/source/rtl/run_length_coder.sv",
    "build/r16/source/rtl/zsr_core.sv",
    "build/r16/source/rtl/zsr_chip.sv"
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
      "build/r16/source/tb/zsr_model_pkg.sv",
      "build/r16/source/tb/zsr_chip_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 6,
    "timescale": "1ns/1ps",
    "plusargs": {
      "test=workload": "+test=workload +revision=2",
      "test=idle": "+test=idle +revision=2",
      "test=dense": "+test=dense +revision=2",
      "test=backpressure": "+test=backpressure +revision=2",
      "test=config": "+test=config +revision=2",
      "test=link_protocol": "+test=link_protocol +revision=2",
      "test=link_reset": "+test=link_reset +revision=2",
      "test=core_reset": "+test=core_reset +revision=2",
      "test=chip_reset": "+test=chip_reset +revision=2",
      "test=reset_sweep": "+test=reset_sweep +revision=2",
      "test=test_mode": "+test=test_mode +revision=2",
      "test=overrun": "+test=overrun +revision=2"
    }
  },
  "spec": "doc/spare_cells.rst",
  "model": "build/r16/source/tb/zsr_model_pkg.sv",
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
