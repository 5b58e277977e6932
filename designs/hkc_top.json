{
  "top": "hkc_top",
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
    "rtl/bank/hkc_bank_tag_stage.sv",
    "rtl/top/hkc_ack_landing.sv",
    "rtl/top/hkc_ack_merge.sv",
    "rtl/top/hkc_lease_ingress.sv",
    "rtl/top/hkc_lookup_ingress.sv",
    "rtl/top/hkc_mbist_seq.sv",
    "rtl/top/hkc_reset_ctrl.sv",
    "rtl/top/hkc_response_landing.sv",
    "rtl/top/hkc_response_merge.sv",
    "rtl/top/hkc_ring_ingress.sv",
    "rtl/top/hkc_round_robin.sv",
    "rtl/top/hkc_time_base.sv",
    "rtl/top/hkc_top.sv",
    "rtl/top/hkc_top_regs.sv"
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
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hkc_top_tb",
    "files": [
      "tb/hkc_ref_pkg.sv",
      "tb/hkc_top_tb.sv"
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
      "+test=malformed",
      "+test=ecc",
      "+test=wrap",
      "+test=resets",
      "+test=reset_random +seed=1",
      "+test=reset_random +seed=2 +core_reset_cycles=8",
      "+test=sweep_revoke_race",
      "+test=ring_stall",
      "+test=mbist_fault +fault_macro=g_bank[6].u_bank.u_slab_8 +fault_address=201 +fault_bit=77 +fault_value=1"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/hkc_ref_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "hkc_bank"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/hkc_top/func.sdc"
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