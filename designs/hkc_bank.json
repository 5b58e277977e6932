{
  "top": "hkc_bank",
  "files": [
    "rtl/hkc_pkg.sv",
    "rtl/common/hkc_bist.sv",
    "rtl/common/hkc_cdc_reg.sv",
    "rtl/common/hkc_icg.sv",
    "rtl/common/hkc_ring_node.sv",
    "rtl/common/hkc_secded_correct.sv",
    "rtl/common/hkc_secded_encode.sv",
    "rtl/common/hkc_secded_syndrome.sv",
    "rtl/common/hkc_sram.sv",
    "rtl/common/hkc_sync.sv",
    "rtl/bank/hkc_bank.sv",
    "rtl/bank/hkc_bank_ack.sv",
    "rtl/bank/hkc_bank_control.sv",
    "rtl/bank/hkc_bank_ecc_stage.sv",
    "rtl/bank/hkc_bank_engine.sv",
    "rtl/bank/hkc_bank_fifo.sv",
    "rtl/bank/hkc_bank_inbox.sv",
    "rtl/bank/hkc_bank_issue.sv",
    "rtl/bank/hkc_bank_lease_check.sv",
    "rtl/bank/hkc_bank_regs.sv",
    "rtl/bank/hkc_bank_replacement.sv",
    "rtl/bank/hkc_bank_response.sv",
    "rtl/bank/hkc_bank_slab_stage.sv",
    "rtl/bank/hkc_bank_tag_stage.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "ring_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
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
    "top": "hkc_bank_tb",
    "files": [
      "tb/hkc_ref_pkg.sv",
      "tb/hkc_bank_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=mbist",
      "+test=lease_races",
      "+test=ecc",
      "+test=ecc_cell +fault_macro=u_slab_1 +fault_address=37 +fault_bit=64 +fault_bit2=98 +fault_value=0",
      "+test=wrap",
      "+test=resets",
      "+test=sweep_overlap",
      "+test=revoke_inflight_reads",
      "+test=mbist_fault +fault_macro=u_tag_1 +fault_address=3 +fault_bit=0 +fault_value=0"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/hkc_ref_pkg.sv",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/hkc_bank/func.sdc"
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