{
  "top": "bmrx",
  "files": [
    "rtl/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_rx",
      "period_ns": 1.6075,
      "target_ns": 1.6075
    },
    {
      "port": "clk_fab",
      "period_ns": 2.5,
      "target_ns": 2.5
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_rx_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_fab_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bmrx_tb",
    "files": [
      "tb/bmrx_bench_pkg.sv",
      "tb/bmrx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/rs_cases.hex",
      "tests/cases/scrambler.hex"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=regs",
      "+test=fec",
      "+test=bursts",
      "+test=overload",
      "+test=stall",
      "+test=grantfull",
      "+test=profile",
      "+test=frames",
      "+test=rst_core",
      "+test=rst_rx",
      "+test=rst_fab"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rs.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/bmrx_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_fec_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
