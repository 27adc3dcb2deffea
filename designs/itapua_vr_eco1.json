{
  "top": "itapua_vr",
  "files": [
    "build/eco1/src/rtl/common/*.v",
    "build/eco1/src/rtl/lane/*.v",
    "build/eco1/src/rtl/top/*.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "itapua_vr_tb",
    "files": [
      "build/eco1/src/tb/*.sv"
    ],
    "inc": [
      "build/eco1/src/tb"
    ],
    "data": [
      "build/eco1/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=basic",
      "+test=errors",
      "+test=fullstop",
      "+test=banks",
      "+test=order",
      "+test=stalls +seed=1",
      "+test=random +seed=2",
      "+test=workload",
      "+test=reset_mid +seed=3",
      "+test=reset_min +seed=4",
      "+test=backlog",
      "+test=counts"
    ],
    "defines": {
      "CASE_DIRECTORY": "\"build/eco1/src/tests/cases\""
    }
  },
  "spec": "build/eco1/src/doc/specification.rst",
  "model": "build/eco1/src/model/itapua_vr_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeregfile_128x64",
    "vr_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/itapua_vr.mk",
    "sdc": [
      "flow/constraints/itapua_vr.sdc"
    ]
  },
  "goal": {
    "figure": "bench_crossings_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
