{
  "top": "hsc_top",
  "files": [
    "rtl/hsc_pkg.sv",
    "rtl/hsc_clock_gate.sv",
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
    "rtl/hsc_qw_rom.sv",
    "rtl/hsc_reset_sync.sv",
    "rtl/hsc_snapshot.sv",
    "rtl/hsc_spur_sum.sv",
    "rtl/hsc_sram_256x32.sv",
    "rtl/hsc_sram_256x64.sv",
    "rtl/hsc_subtract.sv",
    "rtl/hsc_sync.sv",
    "rtl/hsc_tile.sv",
    "rtl/hsc_tile_lms.sv",
    "rtl/hsc_tile_phase.sv",
    "rtl/hsc_tile_spur.sv",
    "rtl/hsc_tile_trig.sv",
    "rtl/hsc_top.sv",
    "rtl/hsc_tracker.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.88889,
      "target_ns": 0.88889
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hsc_tb",
    "files": [
      "model/hsc_model_pkg.sv",
      "tb/hsc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=reset_clk",
      "+test=reset_ahb",
      "+test=overrange",
      "+test=saturation",
      "+test=collisions",
      "+test=weak_tone",
      "+test=fold_fs4",
      "+test=orders23",
      "+test=sram_rewrite",
      "+test=clean_tone",
      "+test=reset_pulse"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/hsc_model_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32",
    "hsc_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/hsc_top_func.sdc"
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