{
  "top": "ns_tile",
  "files": [
    "rtl/ns_accumulator.sv",
    "rtl/ns_lane.sv",
    "rtl/clock_gate.sv",
    "rtl/ns_register_file.sv",
    "rtl/ns_round.sv",
    "rtl/ns_product_sum.sv",
    "rtl/ns_engine.sv",
    "rtl/ns_transfer_queue.sv",
    "rtl/ns_tile_sequencer.sv",
    "rtl/sram_256x128.sv",
    "rtl/ns_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "glomma_ns_tb",
    "files": [
      "rtl/sync_2ff.sv",
      "rtl/ns_apb_bridge.sv",
      "rtl/ns_collector.sv",
      "rtl/ns_config.sv",
      "rtl/ns_feeder.sv",
      "rtl/ns_trunk_sequencer.sv",
      "rtl/sram_128x64.sv",
      "rtl/ns_interface_solver.sv",
      "rtl/ns_side_bus.sv",
      "rtl/ns_step_sequencer.sv",
      "rtl/glomma_ns.sv",
      "tb/glomma_ns_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_tile_0",
    "plusargs": [
      "+test=workload",
      "+test=chain",
      "+test=bypass",
      "+test=stalls +seed=1",
      "+test=loads",
      "+test=conflicts",
      "+test=reset_core +verilator+rand+reset+1",
      "+test=reset_apb",
      "+test=reset_min +seed=1 +verilator+rand+reset+2 +verilator+seed+7",
      "+test=rounding",
      "+test=bound"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ns_model.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ns_tile.tcl",
    "sdc": [
      "constraints/ns_tile.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
