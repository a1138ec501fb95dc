{
  "top": "kdet_part",
  "files": [
    "rtl/common/kdet_pkg.sv",
    "rtl/common/kdet_[!p]*.sv",
    "rtl/part/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "kdet_top_tb",
    "files": [
      "build/r11/rtl/top/*.sv",
      "tb/kdet_tb_*.sv",
      "tb/kdet_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_part0",
    "plusargs": [
      "+test=workload",
      "+test=corners +seed=2",
      "+test=symbol24 +seed=3",
      "+test=malformed +seed=4",
      "+test=rewrite +seed=5",
      "+test=sparse +seed=6",
      "+test=backpressure +seed=7",
      "+test=resets +seed=8",
      "+test=resets +seed=9",
      "+test=scan +seed=10",
      "+test=coupled +seed=11",
      "+test=coupled_random +seed=12"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/kdet_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64",
    "fakeram_256x128",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/part/config.mk",
    "sdc": [
      "constraints/kdet_part.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tone_interval_cycles",
    "claimed": 32
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
