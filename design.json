{
  "top": "lugworm",
  "files": [
    "rtl/lugworm_pkg.sv",
    "rtl/lugworm_sync.sv",
    "rtl/lugworm_reset_sync.sv",
    "rtl/lugworm_clock_gate.sv",
    "rtl/lugworm_sram.sv",
    "rtl/lugworm_apb_regs.sv",
    "rtl/lugworm_input.sv",
    "rtl/lugworm_control.sv",
    "rtl/lugworm_cordic.sv",
    "rtl/lugworm_phase_tracker.sv",
    "rtl/lugworm_midamble_estimator.sv",
    "rtl/lugworm_data_buffer.sv",
    "rtl/lugworm_interpolator.sv",
    "rtl/lugworm_refiner.sv",
    "rtl/lugworm_combiner.sv",
    "rtl/lugworm.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "pclk",
      "period_ns": 20,
      "target_ns": 20
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lugworm_tb",
    "files": [
      "tb/lugworm_tb_pkg.sv",
      "tb/lugworm_tb_source.sv",
      "tb/lugworm_tb_sink.sv",
      "tb/lugworm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency_m4",
      "+test=latency_m8",
      "+test=latency_m16",
      "+test=stalls +seed=1",
      "+test=sequence",
      "+test=sequence_stalls +seed=5",
      "+test=apb +seed=2",
      "+test=resets +seed=3 +verilator+rand+reset+2",
      "+test=review +seed=4",
      "+test=stalls +seed=6",
      "+test=osc_limit +seed=7"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/lugworm_model.py",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
