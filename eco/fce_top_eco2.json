{
  "top": "fce_top",
  "files": [
    "build/eco2/rtl/fce_pkg.sv",
    "build/eco2/rtl/fce_twiddle_pkg.sv",
    "build/eco2/rtl/clock_gate.sv",
    "build/eco2/rtl/synchronizer.sv",
    "build/eco2/rtl/reset_synchronizer.sv",
    "build/eco2/rtl/sram_256x64.sv",
    "build/eco2/rtl/sram_128x64.sv",
    "build/eco2/rtl/sram_256x32.sv",
    "build/eco2/rtl/sram_32x46.sv",
    "build/eco2/rtl/regfile_64x64.sv",
    "build/eco2/rtl/regfile_32x46.sv",
    "build/eco2/rtl/reset_control.sv",
    "build/eco2/rtl/sample_input.sv",
    "build/eco2/rtl/input_buffer.sv",
    "build/eco2/rtl/constant_rotator.sv",
    "build/eco2/rtl/carry_save_tree.sv",
    "build/eco2/rtl/complex_rotator.sv",
    "build/eco2/rtl/forward_delay_regfile.sv",
    "build/eco2/rtl/forward_delay_sp.sv",
    "build/eco2/rtl/fft_stage.sv",
    "build/eco2/rtl/fft_pipeline.sv",
    "build/eco2/rtl/packet_parser.sv",
    "build/eco2/rtl/config_distribution.sv",
    "build/eco2/rtl/spectrum_broadcast.sv",
    "build/eco2/rtl/complex_multiplier.sv",
    "build/eco2/rtl/partition_config.sv",
    "build/eco2/rtl/coefficient_store.sv",
    "build/eco2/rtl/channel_mac.sv",
    "build/eco2/rtl/inverse_register.sv",
    "build/eco2/rtl/inverse_delay_flops.sv",
    "build/eco2/rtl/inverse_butterfly.sv",
    "build/eco2/rtl/inverse_rotator.sv",
    "build/eco2/rtl/inverse_transform.sv",
    "build/eco2/rtl/overlap_add.sv",
    "build/eco2/rtl/output_fifo.sv",
    "build/eco2/rtl/rx_output.sv",
    "build/eco2/rtl/fce_rx.sv",
    "build/eco2/rtl/fce_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "sample_clk",
      "period_ns": 8.138,
      "target_ns": 8.138
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "sample_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fce_tb",
    "files": [
      "build/eco2/tb/fce_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco2/tests/cases"
    ],
    "timescale": "1ns/100fs",
    "plusargs": [
      "+test=workload",
      "+test=scaling",
      "+test=reset_core",
      "+test=reset_sample",
      "+test=reset_idle",
      "+test=commit_rules",
      "+test=commit_window",
      "+test=clock_slow",
      "+test=clock_fast",
      "+test=reset_playout",
      "+test=multicast",
      "+test=saturation"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco2/model/fce_model.py",
  "macros": [
    "fce_rx",
    "fakeram_256x64",
    "fakeram7_128x64",
    "fakeregfile_64x64",
    "fakeregfile_32x46",
    "fakeram7_256x32",
    "fakeram_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/fce_top/config.mk",
    "sdc": [
      "constraints/fce_top/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_rx_msps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
