{
  "top": "precorrector",
  "files": [
    "rtl/accumulator_add.v",
    "rtl/accumulator_align.v",
    "rtl/accumulator_mac.v",
    "rtl/accumulator_slice.v",
    "rtl/adapt_control.v",
    "rtl/apb_regs.v",
    "rtl/bin_solver.v",
    "rtl/capture_align.v",
    "rtl/capture_correlate.v",
    "rtl/capture_observe.v",
    "rtl/capture_stream.v",
    "rtl/capture_taper.v",
    "rtl/clock_gate.v",
    "rtl/correction_filter.v",
    "rtl/fft_butterfly.v",
    "rtl/fft_engine.v",
    "rtl/filter_csa_tree.v",
    "rtl/filter_lane.v",
    "rtl/regfile_64x64.v",
    "rtl/reset_sync.v",
    "rtl/solver_cmac.v",
    "rtl/solver_loader.v",
    "rtl/solver_program.v",
    "rtl/solver_reciprocal.v",
    "rtl/solver_twiddle.v",
    "rtl/spectral_accumulator.v",
    "rtl/sram_128x64.v",
    "rtl/sram_256x128.v",
    "rtl/sram_256x64.v",
    "rtl/sram_64x256.v",
    "rtl/sram_64x28.v",
    "rtl/sync_bit.v",
    "rtl/tap_refit.v",
    "rtl/precorrector.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "obs_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pclk",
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
      "port": "obs_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "precorrector_tb",
    "files": [
      "tb/tb_apb_master.sv",
      "tb/tb_loopback.sv",
      "tb/tb_stream.sv",
      "tb/precorrector_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=filter",
      "+test=resets",
      "+test=crossing",
      "+test=apb",
      "+test=capture",
      "+test=repeat",
      "+test=narrowband",
      "+test=matched",
      "+test=lowexcite"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/adapt.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeregfile_64x64",
    "fakeram7_128x64",
    "fakeram7_64x256",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/precorrector/config.mk",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_capture_pair_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
