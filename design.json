{
  "top": "pdcch_top",
  "files": [
    "rtl/acs_unit.sv",
    "rtl/best_state.sv",
    "rtl/candidate_scheduler.sv",
    "rtl/clock_gate.sv",
    "rtl/config_ring.sv",
    "rtl/config_sync.sv",
    "rtl/crs_estimator.sv",
    "rtl/gold_sequence.sv",
    "rtl/llr_descrambler.sv",
    "rtl/pdcch_top.sv",
    "rtl/rate_dematcher.sv",
    "rtl/reg_deinterleaver.sv",
    "rtl/reset_sync.sv",
    "rtl/serial_remainder.sv",
    "rtl/sfbc_combiner.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x64.sv",
    "rtl/subframe_control.sv",
    "rtl/symbol_buffer.sv",
    "rtl/sync_cell.sv",
    "rtl/verdict.sv",
    "rtl/viterbi_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.017252,
      "target_ns": 1.017252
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
      "tb/pdcch_tb.sv"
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
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/pdcch_model.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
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
