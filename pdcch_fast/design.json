{
  "top": "pdcch_fast_top",
  "files": [
    "build/eco/tree/rtl/acs_unit.sv",
    "build/eco/tree/rtl/best_state.sv",
    "build/eco/tree/rtl/candidate_scheduler.sv",
    "build/eco/tree/rtl/clock_gate.sv",
    "build/eco/tree/rtl/config_ring.sv",
    "build/eco/tree/rtl/config_sync.sv",
    "build/eco/tree/rtl/crs_estimator.sv",
    "build/eco/tree/rtl/gold_sequence.sv",
    "build/eco/tree/rtl/llr_descrambler.sv",
    "build/eco/tree/rtl/rate_dematcher.sv",
    "build/eco/tree/rtl/reg_deinterleaver.sv",
    "build/eco/tree/rtl/reset_sync.sv",
    "build/eco/tree/rtl/serial_remainder.sv",
    "build/eco/tree/rtl/sram_256x128.sv",
    "build/eco/tree/rtl/sram_256x64.sv",
    "build/eco/tree/rtl/subframe_control.sv",
    "build/eco/tree/rtl/symbol_buffer.sv",
    "build/eco/tree/rtl/sync_cell.sv",
    "build/eco/tree/rtl/viterbi_engine.sv",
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
      "build/eco/tree/tb/pdcch_tb.sv"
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
