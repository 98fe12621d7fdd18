{
  "top": "scu_bank",
  "files": [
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
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "scu_bank_tb",
    "files": [
      "tb/scu_bank_tb_pkg.sv",
      "tb/scu_bank_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=uniform",
      "+test=coalesce",
      "+test=readmix",
      "+test=wrap",
      "+test=ecc",
      "+test=clear",
      "+test=reset",
      "+test=stall",
      "+test=mixed",
      "+test=findings",
      "+test=saturate"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/scu_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/scu_bank.mk",
    "sdc": [
      "constraints/scu_bank.func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
