{
  "top": "edec",
  "files": [
    "build/eco2/src/rtl/edec_pkg.sv",
    "build/eco2/src/rtl/edec_sync.sv",
    "build/eco2/src/rtl/edec_reset_sync.sv",
    "build/eco2/src/rtl/edec_reset_state_sync.sv",
    "build/eco2/src/rtl/edec_clock_gate.sv",
    "build/eco2/src/rtl/edec_sram_256x64.sv",
    "build/eco2/src/rtl/edec_sram_128x64.sv",
    "build/eco2/src/rtl/edec_cdf_pwl.sv",
    "build/eco2/src/rtl/edec_evaluator.sv",
    "build/eco2/src/rtl/edec_column.sv",
    "build/eco2/src/rtl/edec_param_buffer.sv",
    "build/eco2/src/rtl/edec_front_end.sv",
    "build/eco2/src/rtl/edec_compare.sv",
    "build/eco2/src/rtl/edec_rans.sv",
    "build/eco2/src/rtl/edec_bitstream_buffer.sv",
    "build/eco2/src/rtl/edec_output_buffer.sv",
    "build/eco2/src/rtl/edec_apb_regs.sv",
    "build/eco2/src/rtl/edec.sv"
  ],
  "inc": [
    "build/eco2/src/rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.667,
      "target_ns": 0.667
    },
    {
      "port": "apb_pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "edec_tb",
    "files": [
      "tb/macros/fakeram_256x64.sv",
      "tb/macros/fakeram7_128x64.sv",
      "build/eco2/src/tb/edec_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=stress +seed=1",
      "+test=stress +seed=2",
      "+test=reset_core +seed=3",
      "+test=reset_apb +seed=4",
      "+test=reset_both +seed=5",
      "+test=apb +seed=6",
      "+test=streams +seed=7",
      "+test=edges +seed=8",
      "+test=malformed +seed=9",
      "+test=short_groups",
      "+test=latency"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/edec_model.c",
  "macros": [
    "fakeram_256x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/edec_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pass_rate_pct",
    "claimed": 100
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
