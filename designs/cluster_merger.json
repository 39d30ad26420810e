{
  "top": "cluster_merger",
  "files": [
    "rtl/supercluster_pkg.sv",
    "rtl/merger_absorb.sv",
    "rtl/merger_calibration.sv",
    "rtl/merger_carry_save.sv",
    "rtl/merger_collect.sv",
    "rtl/merger_output.sv",
    "rtl/merger_rounds.sv",
    "rtl/merger_seed_level.sv",
    "rtl/merger_seed_select.sv",
    "rtl/merger_sort.sv",
    "rtl/merger_sum.sv",
    "rtl/merger_table_fifo.sv",
    "rtl/merger_window_table.sv",
    "rtl/cluster_merger.sv",
    "rtl/calibration_ram.sv",
    "rtl/clock_gate.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.693,
      "target_ns": 0.693
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "supercluster_builder_tb",
    "files": [
      "rtl/cluster_tile.sv",
      "rtl/revision_ties.sv",
      "rtl/supercluster_builder.sv",
      "rtl/tile_accumulator.sv",
      "rtl/tile_accumulator_slot.sv",
      "rtl/tile_cluster_output.sv",
      "rtl/tile_control.sv",
      "rtl/tile_exchange.sv",
      "rtl/tile_seed_finder.sv",
      "rtl/tile_sweep_engine.sv",
      "rtl/tile_sweep_window.sv",
      "rtl/tile_tower_store.sv",
      "rtl/top_control_registers.sv",
      "rtl/top_feed.sv",
      "rtl/top_ingest.sv",
      "rtl/top_output_stage.sv",
      "rtl/top_packet_decoder.sv",
      "rtl/top_readback.sv",
      "rtl/top_reset.sv",
      "rtl/top_slot_counter.sv",
      "rtl/top_table_port.sv",
      "rtl/tower_store_ram.sv",
      "tb/macros/fakeregfile_128x64.sv",
      "tb/supercluster_builder_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+case=workload",
      "+case=mask",
      "+case=config",
      "+case=reset",
      "+case=reset_random +verilator+rand+reset+2 +verilator+seed+7",
      "+case=framing",
      "+case=edges",
      "+case=busy",
      "+case=limits",
      "+case=calibration",
      "+case=extremes",
      "+case=random"
    ],
    "instance": "dut.u_merger"
  },
  "spec": "doc/specification.rst",
  "model": "model/supercluster_model.py",
  "macros": [
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/cluster_merger_func.sdc",
      "constraints/cluster_merger_shift.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
