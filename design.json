{
  "top": "fce_top",
  "files": [
    "rtl/fce_pkg.sv",
    "rtl/fce_twiddle_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/synchronizer.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_128x64.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_32x46.sv",
    "rtl/regfile_64x64.sv",
    "rtl/regfile_32x46.sv",
    "rtl/reset_control.sv",
    "rtl/sample_input.sv",
    "rtl/input_buffer.sv",
    "rtl/constant_rotator.sv",
    "rtl/carry_save_tree.sv",
    "rtl/complex_rotator.sv",
    "rtl/forward_delay_regfile.sv",
    "rtl/forward_delay_sp.sv",
    "rtl/fft_stage.sv",
    "rtl/fft_pipeline.sv",
    "rtl/packet_parser.sv",
    "rtl/config_distribution.sv",
    "rtl/spectrum_broadcast.sv",
    "rtl/complex_multiplier.sv",
    "rtl/partition_config.sv",
    "rtl/coefficient_store.sv",
    "rtl/channel_mac.sv",
    "rtl/inverse_register.sv",
    "rtl/inverse_delay_flops.sv",
    "rtl/inverse_butterfly.sv",
    "rtl/inverse_rotator.sv",
    "rtl/inverse_transform.sv",
    "rtl/overlap_add.sv",
    "rtl/output_fifo.sv",
    "rtl/rx_output.sv",
    "rtl/fce_rx.sv",
    "rtl/fce_top.sv"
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
      "tb/fce_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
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
      "+test=reset_pulse",
      "+test=packets",
      "+test=saturation"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/fce_model.py",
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
