{
  "top": "cep_top",
  "files": [
    "build/revc/rtl/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
      "period_ns": 10,
      "target_ns": 10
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
    "top": "cep_top_tb",
    "files": [
      "tb/fakeram_256x128.v",
      "tb/cep_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=revb_hot_key",
      "+test=latency",
      "+test=revb_core_reset",
      "+test=revc_ring_reset",
      "+test=write_buffer",
      "+test=merge",
      "+test=epoch",
      "+test=revc_overflow",
      "+test=backpressure +seed=3",
      "+test=revc_registers",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/cep_model.py",
  "macros": [
    "fakeram_256x128",
    "cep_engine",
    "cep_predicate"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "sdc/cep_top_1ghz.sdc"
    ]
  },
  "goal": {
    "figure": "bench_events_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Enhancing Regular Expression Processing through Field-Programmable Gate Array-Based Multi-Character Non-Deterministic Finite Automata, sections 4.2.5, 4.2.9 and 4.2.10"
    ]
  }
}
