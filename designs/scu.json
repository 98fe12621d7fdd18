{
  "top": "scu",
  "files": [
    "rtl/scu.sv",
    "rtl/scu_intake.sv",
    "rtl/scu_decoder.sv",
    "rtl/scu_hash.sv",
    "rtl/scu_hash_inverse.sv",
    "rtl/scu_dispatch.sv",
    "rtl/scu_spine.sv",
    "rtl/scu_reset_sync.sv",
    "rtl/scu_reset_pipe.sv",
    "rtl/scu_sync.sv",
    "rtl/scu_merge_stage.sv",
    "rtl/scu_merge_centre.sv",
    "rtl/scu_format.sv",
    "rtl/scu_crossing.sv",
    "rtl/scu_crossing_write.sv",
    "rtl/scu_crossing_read.sv",
    "rtl/scu_export.sv",
    "rtl/scu_bank.sv",
    "rtl/scu_op_queue.sv",
    "rtl/scu_record_merge.sv",
    "rtl/scu_record_queue.sv",
    "rtl/scu_record_output.sv",
    "rtl/scu_subbank.sv",
    "rtl/scu_subbank_register.sv",
    "rtl/scu_subbank_scheduler.sv",
    "rtl/scu_subbank_records.sv",
    "rtl/scu_coalesce.sv",
    "rtl/scu_coalesce_entry.sv",
    "rtl/scu_rmw.sv",
    "rtl/scu_ecc_encode.sv",
    "rtl/scu_ecc_syndrome.sv",
    "rtl/scu_ecc_correct.sv",
    "rtl/scu_clock_gate.sv",
    "rtl/scu_sram.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "mgmt_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "mgmt_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "scu_tb",
    "files": [
      "tb/scu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=single_pair",
      "+test=same_counter",
      "+test=wraps",
      "+test=ecc",
      "+test=export_stall",
      "+test=clear",
      "+test=core_reset",
      "+test=mgmt_reset",
      "+test=both_resets",
      "+test=config",
      "+test=record_order"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/scu_model.py",
  "macros": [
    "fakeram_256x64",
    "scu_bank"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/scu.mk",
    "sdc": [
      "constraints/scu.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
