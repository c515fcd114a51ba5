{
  "top": "irc_slice",
  "files": [
    "rtl/irc_clock_gate.sv",
    "rtl/irc_sync.sv",
    "rtl/irc_sram_256x128.sv",
    "rtl/irc_sram_64x256.sv",
    "rtl/irc_lane.sv",
    "rtl/irc_recip.sv",
    "rtl/irc_ldl.sv",
    "rtl/irc_cov.sv",
    "rtl/irc_solve.sv",
    "rtl/irc_seq.sv",
    "rtl/irc_slice_fifo.sv",
    "rtl/irc_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "irc_slice_tb",
    "files": [
      "tb/irc_tb_cases.sv",
      "tb/irc_slice_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=workload +seed=11",
      "+test=slots +seed=12",
      "+test=numerics1 +seed=13",
      "+test=numerics2 +seed=14",
      "+test=snr +seed=15",
      "+test=short +seed=16",
      "+test=pauses +seed=17",
      "+test=reset +seed=18",
      "+test=error +seed=19",
      "+test=config +seed=20",
      "+test=long +seed=21"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/irc_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/irc_slice.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_subband_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
