{
  "top": "hru",
  "files": [
    "rtl/common/hru_sram_256x64.sv",
    "rtl/common/hru_clock_gate.sv",
    "rtl/common/hru_sync.sv",
    "rtl/common/hru_reset_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.04, "target_ns": 1.04},
    {"port": "ring_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": true}],
  "bench": {
    "top": "hru_tb",
    "files": ["tb/hru_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/specification.rst",
  "model": "model/hru_model.py",
  "macros": ["fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/hru/setup.tcl", "sdc": ["constraints/hru.func.sdc"]},
  "goal": {"figure": "bench_vector_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
