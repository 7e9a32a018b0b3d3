{
  "top": "esu_beam",
  "files": [
    "rtl/esu_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_256x32.sv",
    "rtl/sine_rom.sv",
    "rtl/sine_cosine.sv",
    "rtl/target_list.sv",
    "rtl/seed_multiplier.sv",
    "rtl/seed_unit.sv",
    "rtl/history.sv",
    "rtl/beam_lane.sv",
    "rtl/beam_sum.sv",
    "rtl/esu_beam.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "esu_tb",
    "files": [
      "rtl/synchronizer.sv",
      "rtl/reset_sync.sv",
      "rtl/config_register.sv",
      "rtl/atan_rom.sv",
      "rtl/ref_capture.sv",
      "rtl/complex_multiply.sv",
      "rtl/phase_detector.sv",
      "rtl/loop_filter.sv",
      "rtl/tracker_nco.sv",
      "rtl/chirp_estimator.sv",
      "rtl/residual_unit.sv",
      "rtl/chirp_tracker.sv",
      "rtl/async_fifo.sv",
      "rtl/link_receiver.sv",
      "rtl/link_transmitter.sv",
      "rtl/link_core_control.sv",
      "rtl/link_scen_control.sv",
      "rtl/command_executor.sv",
      "rtl/broadcast_stage.sv",
      "rtl/output_stage.sv",
      "rtl/esu.sv",
      "tb/esu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.g_beam[0].u_beam",
    "plusargs": [
      "+test=workload",
      "+test=delays",
      "+test=chirps",
      "+test=short",
      "+test=lists",
      "+test=link",
      "+test=reset_core",
      "+test=reset_scen",
      "+test=reset_both",
      "+test=saturation",
      "+test=reset_core +seed=36",
      "+test=link +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/esu_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/esu_beam/config.mk",
    "sdc": [
      "constraints/esu_beam.sdc"
    ]
  },
  "goal": {
    "figure": "bench_beam_msps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Parallel/Serial ALU Interconnecting System for Numerical Integration (Brno University of Technology bachelor's thesis, 2015), chapter on the Taylor series method"
    ]
  }
}
