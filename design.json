{
  "top": "psw",
  "files": [
    "rtl/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.69,
      "target_ns": 0.69
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "psw_tb",
    "files": [
      "tb/psw_tb*.sv",
      "tb/macros/*.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/model"
    ],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=index_stall",
      "+test=packed_stall",
      "+test=config",
      "+test=segment",
      "+test=repeat",
      "+test=reset",
      "+test=random",
      "+test=cases",
      "+test=masks",
      "+test=masks_random"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/psw_model.py",
  "macros": [
    "fakeram7_256x34",
    "fakeram7_128x64",
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/psw_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lane_throughput",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
