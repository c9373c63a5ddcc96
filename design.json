{
  "top": "mau",
  "files": [
    "rtl/mau.v",
    "rtl/mau_action.v",
    "rtl/mau_alu.v",
    "rtl/mau_clock_gate.v",
    "rtl/mau_control.v",
    "rtl/mau_execute.v",
    "rtl/mau_hash.v",
    "rtl/mau_key_crossbar.v",
    "rtl/mau_match.v",
    "rtl/mau_operand_select.v",
    "rtl/mau_regfile_128x64.v",
    "rtl/mau_reset_sync.v",
    "rtl/mau_ring.v",
    "rtl/mau_salu.v",
    "rtl/mau_sram_256x128.v",
    "rtl/mau_sram_256x64.v",
    "rtl/mau_sram_64x256.v",
    "rtl/mau_sync.v",
    "rtl/mau_table_engine.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9259,
      "target_ns": 0.9259
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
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
    "top": "mau_tb",
    "files": [
      "tb/mau_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=match",
      "+test=alu",
      "+test=signed",
      "+test=salu",
      "+test=table",
      "+test=starve",
      "+test=ring",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=workload"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/mau_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_64x256",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_vector_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
