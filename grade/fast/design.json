{
  "top": "garcinia_ntt",
  "files": [
    "build/fast/src/rtl/ntt_clock_gate.sv",
    "build/fast/src/rtl/ntt_reset_sync.sv",
    "build/fast/src/rtl/ntt_mont_mul.sv",
    "build/fast/src/rtl/ntt_lane.sv",
    "build/fast/src/rtl/ntt_table.sv",
    "build/fast/src/rtl/ntt_row_mux.sv",
    "build/fast/src/rtl/ntt_twiddle.sv",
    "build/fast/src/rtl/ntt_bank.sv",
    "build/fast/src/rtl/ntt_crossbar.sv",
    "build/fast/src/rtl/ntt_sequencer.sv",
    "build/fast/src/rtl/ntt_ingress.sv",
    "build/fast/src/rtl/ntt_emitter.sv",
    "build/fast/src/rtl/garcinia_ntt.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.625,
      "target_ns": 0.625
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "garcinia_ntt_tb",
    "files": [
      "build/fast/src/tb/ntt_ref_pkg.sv",
      "build/fast/src/tb/garcinia_ntt_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=multipass +length=256",
      "+test=multipass +length=4096 +inverse=0",
      "+test=multipass +length=4096 +inverse=1",
      "+test=columns",
      "+test=single",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=errors",
      "+test=tables",
      "+test=reset +seed=1",
      "+test=reset +seed=2 +verilator+rand+reset+2"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/ntt_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/fast_flow.sdc"
    ]
  },
  "goal": {
    "figure": "lane_cycles_per_block",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
