{
  "top": "mde_top",
  "files": [
    "rtl/mde_clock_gate.sv",
    "rtl/mde_sram_bank.sv",
    "rtl/mde_reciprocal_table.sv",
    "rtl/mde_product_array.sv",
    "rtl/mde_window_accumulator.sv",
    "rtl/mde_distortion_unit.sv",
    "rtl/mde_window_pipe.sv",
    "rtl/mde_spine_hop.sv",
    "rtl/mde_return_hop.sv",
    "rtl/mde_message_queue.sv",
    "rtl/mde_source_banks.sv",
    "rtl/mde_slot_manager.sv",
    "rtl/mde_best_compare.sv",
    "rtl/mde_candidate_sequencer.sv",
    "rtl/mde_partition.sv",
    "rtl/mde_sync.sv",
    "rtl/mde_reset_sync.sv",
    "rtl/mde_async_reset_sync.sv",
    "rtl/mde_register_host.sv",
    "rtl/mde_register_port.sv",
    "rtl/mde_source_ingest.sv",
    "rtl/mde_spine_feeder.sv",
    "rtl/mde_ctrl_arbiter.sv",
    "rtl/mde_combiner.sv",
    "rtl/mde_decision_emitter.sv",
    "rtl/mde_result_emitter.sv",
    "rtl/mde_top.sv"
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
  "model": "model/mde_model.py",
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
      "tb/mde_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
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