{
  "top": "mde_top",
  "files": [
    "build/metal/src/rtl/mde_clock_gate.sv",
    "build/metal/src/rtl/mde_sram_bank.sv",
    "build/metal/src/rtl/mde_reciprocal_table.sv",
    "build/metal/src/rtl/mde_product_array.sv",
    "build/metal/src/rtl/mde_window_accumulator.sv",
    "build/metal/src/rtl/mde_distortion_unit.sv",
    "build/metal/src/rtl/mde_window_pipe.sv",
    "build/metal/src/rtl/mde_spine_hop.sv",
    "build/metal/src/rtl/mde_return_hop.sv",
    "build/metal/src/rtl/mde_message_queue.sv",
    "build/metal/src/rtl/mde_source_banks.sv",
    "build/metal/src/rtl/mde_slot_manager.sv",
    "build/metal/src/rtl/mde_best_compare.sv",
    "build/metal/src/rtl/mde_candidate_sequencer.sv",
    "build/metal/src/rtl/mde_partition.sv",
    "build/metal/src/rtl/mde_sync.sv",
    "build/metal/src/rtl/mde_reset_sync.sv",
    "build/metal/src/rtl/mde_register_host.sv",
    "build/metal/src/rtl/mde_register_port.sv",
    "build/metal/src/rtl/mde_source_ingest.sv",
    "build/metal/src/rtl/mde_spine_feeder.sv",
    "build/metal/src/rtl/mde_ctrl_arbiter.sv",
    "build/metal/src/rtl/mde_combiner.sv",
    "build/metal/src/rtl/mde_decision_emitter.sv",
    "build/metal/src/rtl/mde_result_emitter.sv",
    "build/metal/src/rtl/mde_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.709,
      "target_ns": 0.709
    },
    {
      "port": "clk_reg",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "spec": "doc/spec.rst",
  "model": "build/metal/src/model/mde_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32",
    "mde_partition"
  ],
  "platform": "asap7",
  "goal": {
    "figure": "bench_cycles_per_candidate",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "bench": {
    "top": "mde_tb",
    "files": [
      "build/metal/src/tb/mde_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/metal/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=offsets",
      "+test=early",
      "+test=tables",
      "+test=reset_main",
      "+test=reset_reg",
      "+test=errors",
      "+test=pause",
      "+test=mix_a +seed=1",
      "+test=mix_b +seed=2",
      "+test=ahead"
    ]
  },
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/mde_top.sdc"
    ]
  }
}
