{
  "top": "hru",
  "files": [
    "rtl/common/hru_sram_256x64.sv",
    "rtl/common/hru_clock_gate.sv",
    "rtl/common/hru_sync.sv",
    "rtl/common/hru_reset_sync.sv",
    "rtl/lane/lane_array.sv",
    "rtl/lane/lane_buffer.sv",
    "rtl/lane/lane_butterfly.sv",
    "rtl/lane/lane_butterfly_stage.sv",
    "rtl/lane/lane_carry_save.sv",
    "rtl/lane/lane_convert.sv",
    "rtl/lane/lane_matrix.sv",
    "rtl/lane/lane_reader.sv",
    "rtl/lane/lane_writer.sv",
    "rtl/lane/hru_lane.sv",
    "rtl/top/hru_desc_queue.sv",
    "rtl/top/hru_egress.sv",
    "rtl/top/hru_hold.sv",
    "rtl/top/hru_ingress.sv",
    "rtl/top/hru_mask_store.sv",
    "rtl/top/hru_regs.sv",
    "rtl/top/hru_ring_node.sv",
    "rtl/top/hru_scale.sv",
    "rtl/top/hru_scale_element.sv",
    "rtl/top/hru_skid_buffer.sv",
    "rtl/top/hru_xlane.sv",
    "rtl/top/hru.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.04,
      "target_ns": 1.04
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "hru_tb",
    "files": [
      "tb/hru_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=sizes",
      "+test=mixed",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=errors",
      "+test=ring +then=ring_pair",
      "+test=reset_core +then=reset_edges",
      "+test=reset_ring",
      "+test=reset_both",
      "+test=errors +seed=2 +flow=random",
      "+test=random"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/hru_model.py",
  "macros": [
    "fakeram_256x64",
    "hru_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/hru/setup.tcl",
    "sdc": [
      "constraints/hru.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_vector_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
