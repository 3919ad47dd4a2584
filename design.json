{
  "top": "lce",
  "files": [
    "rtl/lce_pkg.sv",
    "rtl/lce.sv",
    "rtl/lce_bf16_mul.sv",
    "rtl/lce_clock_gate.sv",
    "rtl/lce_cmul.sv",
    "rtl/lce_frame_convert.sv",
    "rtl/lce_frame_unit.sv",
    "rtl/lce_generator.sv",
    "rtl/lce_kernel.sv",
    "rtl/lce_kernel_stage.sv",
    "rtl/lce_kernel_w8.sv",
    "rtl/lce_lane.sv",
    "rtl/lce_mac.sv",
    "rtl/lce_network.sv",
    "rtl/lce_output_convert.sv",
    "rtl/lce_output_unit.sv",
    "rtl/lce_quarter_rom.sv",
    "rtl/lce_regfile.sv",
    "rtl/lce_regport_front.sv",
    "rtl/lce_reset_sync.sv",
    "rtl/lce_sequencer.sv",
    "rtl/lce_sine.sv",
    "rtl/lce_skid_buffer.sv",
    "rtl/lce_spectrum_path.sv",
    "rtl/lce_sram_bank.sv",
    "rtl/lce_sram_frame.sv",
    "rtl/lce_sram_spectrum.sv",
    "rtl/lce_store_port.sv",
    "rtl/lce_sync.sv",
    "rtl/lce_twiddle.sv",
    "rtl/lce_window.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "cfg_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lce_tb",
    "files": [
      "tb/lce_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=core_reset",
      "+test=cfg_reset",
      "+test=ack_reset",
      "+test=edges",
      "+test=registers",
      "+test=special",
      "+test=snr",
      "+test=block_float"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/lce_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/lce_func.sdc"
    ]
  },
  "goal": {
    "figure": "frame_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "FPGA-based Matched Filter Group Optimisation for SKA Pulsar Search Engine"
    ]
  }
}