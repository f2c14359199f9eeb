{
  "top": "hru_lane",
  "files": [
    "rtl/common/hru_sram_256x64.sv",
    "rtl/common/hru_clock_gate.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.04, "target_ns": 1.04}
  ],
  "reset": {"port": "rst", "active": "high", "sync": true},
  "bench": {
    "top": "hru_tb",
    "files": ["tb/hru_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "instance": "dut.u_lane0",
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/specification.rst",
  "model": "model/hru_model.py",
  "macros": ["fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/hru_lane/setup.tcl", "sdc": ["constraints/hru_lane.func.sdc"]},
  "goal": {"figure": "bench_vector_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
