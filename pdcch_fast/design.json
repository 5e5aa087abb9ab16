{
  "top": "pdcch_fast_top",
  "files": [
    "build/r12/tree/rtl/acs_unit.sv",
    "build/r12/tree/rtl/best_state.sv",
    "build/r12/tree/rtl/candidate_scheduler.sv",
    "build/r12/tree/rtl/clock_gate.sv",
    "build/r12/tree/rtl/config_ring.sv",
    "build/r12/tree/rtl/config_sync.sv",
    "build/r12/tree/rtl/crs_estimator.sv",
    "build/r12/tree/rtl/gold_sequence.sv",
    "build/r12/tree/rtl/llr_descrambler.sv",
    "build/r12/tree/rtl/rate_dematcher.sv",
    "build/r12/tree/rtl/reg_deinterleaver.sv",
    "build/r12/tree/rtl/reset_sync.sv",
    "build/r12/tree/rtl/serial_remainder.sv",
    "build/r12/tree/rtl/sram_256x128.sv",
    "build/r12/tree/rtl/sram_256x64.sv",
    "build/r12/tree/rtl/subframe_control.sv",
    "build/r12/tree/rtl/symbol_buffer.sv",
    "build/r12/tree/rtl/sync_cell.sv",
    "build/r12/tree/rtl/viterbi_engine.sv",
    "pdcch_fast/rtl/pdcch_fast_top.sv",
    "pdcch_fast/rtl/sfbc_combiner.sv",
    "pdcch_fast/rtl/verdict.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.904224,
      "target_ns": 0.904224
    },
    {
      "port": "ring_clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pdcch_tb",
    "files": [
      "build/r12/tree/tb/pdcch_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=ordinary",
      "+test=worst",
      "+test=workload",
      "+test=smallcce",
      "+test=rb6",
      "+test=sleep",
      "+test=backpressure",
      "+test=resets",
      "+test=ring",
      "+test=early",
      "+test=extra",
      "+test=marginal"
    ],
    "defines": [
      "DUT_MODULE=pdcch_fast_top"
    ]
  },
  "spec": "doc/pdcch_fast.rst",
  "model": "model/pdcch_model.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "pdcch_fast/flow.mk",
    "sdc": [
      "pdcch_fast/constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_verdict_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
