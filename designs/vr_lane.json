{
  "top": "vr_lane",
  "files": ["rtl/common/vr_clock_gate.v", "rtl/lane/*.v"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.941, "target_ns": 0.941}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "itapua_vr_tb",
    "files": ["rtl/top/*.v", "tb/*.sv"],
    "inc": ["tb"],
    "data": ["tests/cases"],
    "seconds": 40,
    "instance": "dut.u_lane0",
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
      "+test=backlog"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/itapua_vr_model.py",
  "macros": ["fakeram_256x64", "fakeram7_256x32", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/vr_lane.mk", "sdc": ["flow/constraints/vr_lane.sdc"]},
  "goal": {"figure": "cells", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
