{
  "top": "supercluster_builder",
  "files": [
    "build/eco/trial_1_4/src/rtl/supercluster_pkg.sv",
    "build/eco/trial_1_4/src/rtl/calibration_ram.sv",
    "build/eco/trial_1_4/src/rtl/clock_gate.sv",
    "build/eco/trial_1_4/src/rtl/cluster_merger.sv",
    "build/eco/trial_1_4/src/rtl/cluster_tile.sv",
    "build/eco/trial_1_4/src/rtl/merger_absorb.sv",
    "build/eco/trial_1_4/src/rtl/merger_calibration.sv",
    "build/eco/trial_1_4/src/rtl/merger_carry_save.sv",
    "build/eco/trial_1_4/src/rtl/merger_collect.sv",
    "build/eco/trial_1_4/src/rtl/merger_output.sv",
    "build/eco/trial_1_4/src/rtl/merger_rounds.sv",
    "build/eco/trial_1_4/src/rtl/merger_seed_level.sv",
    "build/eco/trial_1_4/src/rtl/merger_seed_select.sv",
    "build/eco/trial_1_4/src/rtl/merger_sort.sv",
    "build/eco/trial_1_4/src/rtl/merger_sum.sv",
    "build/eco/trial_1_4/src/rtl/merger_table_fifo.sv",
    "build/eco/trial_1_4/src/rtl/merger_window_table.sv",
    "build/eco/trial_1_4/src/rtl/revision_ties.sv",
    "build/eco/trial_1_4/src/rtl/supercluster_builder.sv",
    "build/eco/trial_1_4/src/rtl/tile_accumulator.sv",
    "build/eco/trial_1_4/src/rtl/tile_accumulator_slot.sv",
    "build/eco/trial_1_4/src/rtl/tile_cluster_output.sv",
    "build/eco/trial_1_4/src/rtl/tile_control.sv",
    "build/eco/trial_1_4/src/rtl/tile_exchange.sv",
    "build/eco/trial_1_4/src/rtl/tile_seed_finder.sv",
    "build/eco/trial_1_4/src/rtl/tile_sweep_engine.sv",
    "build/eco/trial_1_4/src/rtl/tile_sweep_window.sv",
    "build/eco/trial_1_4/src/rtl/tile_tower_store.sv",
    "build/eco/trial_1_4/src/rtl/top_control_registers.sv",
    "build/eco/trial_1_4/src/rtl/top_feed.sv",
    "build/eco/trial_1_4/src/rtl/top_ingest.sv",
    "build/eco/trial_1_4/src/rtl/top_output_stage.sv",
    "build/eco/trial_1_4/src/rtl/top_packet_decoder.sv",
    "build/eco/trial_1_4/src/rtl/top_readback.sv",
    "build/eco/trial_1_4/src/rtl/top_reset.sv",
    "build/eco/trial_1_4/src/rtl/top_slot_counter.sv",
    "build/eco/trial_1_4/src/rtl/top_table_port.sv",
    "build/eco/trial_1_4/src/rtl/tower_store_ram.sv"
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
      "tb/supercluster_builder_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/trial_1_4/src/tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+case=workload +cases=build/eco/trial_1_4/src/tests/cases",
      "+case=mask +cases=build/eco/trial_1_4/src/tests/cases",
      "+case=config +cases=build/eco/trial_1_4/src/tests/cases",
      "+case=reset +cases=build/eco/trial_1_4/src/tests/cases",
      "+case=reset_random +verilator+rand+reset+2 +verilator+seed+7 +cases=build/eco/trial_1_4/src/tests/cases",
      "+case=framing +cases=build/eco/trial_1_4/src/tests/cases",
      "+case=edges +cases=build/eco/trial_1_4/src/tests/cases",
      "+case=busy +cases=build/eco/trial_1_4/src/tests/cases",
      "+case=limits +cases=build/eco/trial_1_4/src/tests/cases",
      "+case=calibration +cases=build/eco/trial_1_4/src/tests/cases",
      "+case=extremes +cases=build/eco/trial_1_4/src/tests/cases",
      "+case=random +cases=build/eco/trial_1_4/src/tests/cases"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/trial_1_4/src/model/supercluster_model.py",
  "macros": [
    "cluster_tile",
    "cluster_merger",
    "fakeregfile_128x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/supercluster_builder_func.sdc",
      "constraints/supercluster_builder_shift.sdc"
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
