{
  "top": "predictor",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/synchronizer.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/sram_128x64.sv",
    "rtl/sram_64x64.sv",
    "rtl/resolve_queue.sv",
    "rtl/core_registers.sv",
    "rtl/ring_node.sv",
    "rtl/register_ring.sv",
    "rtl/index_unit.sv",
    "rtl/weight_lane.sv",
    "rtl/slot_adder.sv",
    "rtl/local_counters.sv",
    "rtl/table_datapath.sv",
    "rtl/training_control.sv",
    "rtl/select_stage.sv",
    "rtl/predictor.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.071, "target_ns": 1.071},
    {"port": "ring_clk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "predictor_tb",
    "files": ["tb/predictor_model.sv", "tb/predictor_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=burst",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=ring_registers",
      "+test=same_row",
      "+test=history",
      "+test=restore",
      "+test=saturation",
      "+test=loop_chooser",
      "+test=queue_full",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/predictor_model.sv",
  "macros": ["fakeregfile_128x64", "fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "flow/predictor/setup.tcl", "sdc": ["constraints/func.sdc", "constraints/shift.sdc"]},
  "goal": {"figure": "bench_resolve_ready_low_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": [
    "Sha Ziyan et al., Neural network branch predictor reducing function call branch aliasing, Application Research of Computers",
    "He Junyi et al., Analysis and optimization of branch predictor based on OpenLA500, Journal of Hefei University of Technology"
  ]}
}
