{
  "top": "fce_top",
  "files": [
    "build/eco/rtl/fce_pkg.sv",
    "build/eco/rtl/fce_twiddle_pkg.sv",
    "build/eco/rtl/clock_gate.sv",
    "build/eco/rtl/synchronizer.sv",
    "build/eco/rtl/reset_synchronizer.sv",
    "build/eco/rtl/sram_256x64.sv",
    "build/eco/rtl/sram_128x64.sv",
    "build/eco/rtl/sram_256x32.sv",
    "build/eco/rtl/sram_32x46.sv",
    "build/eco/rtl/regfile_64x64.sv",
    "build/eco/rtl/regfile_32x46.sv",
    "build/eco/rtl/reset_control.sv",
    "build/eco/rtl/sample_input.sv",
    "build/eco/rtl/input_buffer.sv",
    "build/eco/rtl/constant_rotator.sv",
    "build/eco/rtl/carry_save_tree.sv",
    "build/eco/rtl/complex_rotator.sv",
    "build/eco/rtl/forward_delay_regfile.sv",
    "build/eco/rtl/forward_delay_sp.sv",
    "build/eco/rtl/fft_stage.sv",
    "build/eco/rtl/fft_pipeline.sv",
    "build/eco/rtl/packet_parser.sv",
    "build/eco/rtl/config_distribution.sv",
    "build/eco/rtl/spectrum_broadcast.sv",
    "build/eco/rtl/complex_multiplier.sv",
    "build/eco/rtl/partition_config.sv",
    "build/eco/rtl/coefficient_store.sv",
    "build/eco/rtl/channel_mac.sv",
    "build/eco/rtl/inverse_register.sv",
    "build/eco/rtl/inverse_delay_flops.sv",
    "build/eco/rtl/inverse_butterfly.sv",
    "build/eco/rtl/inverse_rotator.sv",
    "build/eco/rtl/inverse_transform.sv",
    "build/eco/rtl/overlap_add.sv",
    "build/eco/rtl/output_fifo.sv",
    "build/eco/rtl/rx_output.sv",
    "build/eco/rtl/fce_rx.sv",
    "build/eco/rtl/fce_top.sv"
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
      "build/eco/tb/fce_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/tests/cases"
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
      "+test=multicast",
      "+test=saturation"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/model/fce_model.py",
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
