{
  "top": "cep_engine",
  "files": [
    "build/revc/rtl/cep_engine*.sv",
    "build/revc/rtl/cep_clock_gate.sv",
    "build/revc/rtl/cep_config_master.sv",
    "build/revc/rtl/cep_fifo.sv",
    "build/revc/rtl/cep_reset_sync.sv",
    "build/revc/rtl/cep_ring_stop.sv",
    "build/revc/rtl/cep_sram.sv",
    "build/revc/rtl/cep_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "cep_top_tb",
    "files": [
      "build/revc/rtl/cep_predicate*.sv",
      "build/revc/rtl/cep_top*.sv",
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
    ],
    "instance": "dut.u_engine_0"
  },
  "spec": "doc/interface.rst",
  "model": "model/cep_model.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "sdc/cep_engine_1ghz.sdc"
    ]
  },
  "goal": {
    "figure": "core_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Enhancing Regular Expression Processing through Field-Programmable Gate Array-Based Multi-Character Non-Deterministic Finite Automata, sections 4.2.5, 4.2.9 and 4.2.10"
    ]
  }
}
