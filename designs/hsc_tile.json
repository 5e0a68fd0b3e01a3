{
  "top": "hsc_tile",
  "files": [
    "rtl/hsc_pkg.sv",
    "rtl/hsc_clock_gate.sv",
    "rtl/hsc_qw_rom.sv",
    "rtl/hsc_tile.sv",
    "rtl/hsc_tile_lms.sv",
    "rtl/hsc_tile_phase.sv",
    "rtl/hsc_tile_spur.sv",
    "rtl/hsc_tile_trig.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.88889,
      "target_ns": 0.88889
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [],
  "bench": {
    "top": "hsc_tb",
    "files": [
      "rtl/hsc_coef_spine.sv",
      "rtl/hsc_config_spine.sv",
      "rtl/hsc_ctrl.sv",
      "rtl/hsc_ctrl_ahb.sv",
      "rtl/hsc_ctrl_bus.sv",
      "rtl/hsc_ctrl_irq.sv",
      "rtl/hsc_ctrl_regs.sv",
      "rtl/hsc_feeder.sv",
      "rtl/hsc_fft.sv",
      "rtl/hsc_fft_butterfly.sv",
      "rtl/hsc_fft_multiplier.sv",
      "rtl/hsc_fft_search.sv",
      "rtl/hsc_fft_sequencer.sv",
      "rtl/hsc_input_stage.sv",
      "rtl/hsc_lane_select.sv",
      "rtl/hsc_output_stage.sv",
      "rtl/hsc_reset_sync.sv",
      "rtl/hsc_snapshot.sv",
      "rtl/hsc_spur_sum.sv",
      "rtl/hsc_sram_256x32.sv",
      "rtl/hsc_sram_256x64.sv",
      "rtl/hsc_subtract.sv",
      "rtl/hsc_sync.sv",
      "rtl/hsc_top.sv",
      "rtl/hsc_tracker.sv",
      "model/hsc_model_pkg.sv",
      "tb/hsc_tb.sv"
    ],
    "instance": "dut.u_tile0",
    "plusargs": [
      "+test=workload"
    ],
    "inc": [],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/hsc_model_pkg.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/hsc_tile_func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}