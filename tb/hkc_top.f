+incdir+tb
rtl/hkc_pkg.sv
rtl/common/hkc_bist.sv
rtl/common/hkc_cdc_reg.sv
rtl/common/hkc_icg.sv
rtl/common/hkc_ring_node.sv
rtl/common/hkc_secded_correct.sv
rtl/common/hkc_secded_encode.sv
rtl/common/hkc_secded_syndrome.sv
rtl/common/hkc_sram.sv
rtl/common/hkc_sync.sv
rtl/bank/hkc_bank.sv
rtl/bank/hkc_bank_ack.sv
rtl/bank/hkc_bank_control.sv
rtl/bank/hkc_bank_ecc_stage.sv
rtl/bank/hkc_bank_engine.sv
rtl/bank/hkc_bank_fifo.sv
rtl/bank/hkc_bank_inbox.sv
rtl/bank/hkc_bank_issue.sv
rtl/bank/hkc_bank_lease_check.sv
rtl/bank/hkc_bank_regs.sv
rtl/bank/hkc_bank_replacement.sv
rtl/bank/hkc_bank_response.sv
rtl/bank/hkc_bank_slab_stage.sv
rtl/bank/hkc_bank_tag_stage.sv
rtl/top/hkc_ack_landing.sv
rtl/top/hkc_ack_merge.sv
rtl/top/hkc_lease_ingress.sv
rtl/top/hkc_lookup_ingress.sv
rtl/top/hkc_mbist_seq.sv
rtl/top/hkc_reset_ctrl.sv
rtl/top/hkc_response_landing.sv
rtl/top/hkc_response_merge.sv
rtl/top/hkc_ring_ingress.sv
rtl/top/hkc_round_robin.sv
rtl/top/hkc_time_base.sv
rtl/top/hkc_top.sv
rtl/top/hkc_top_regs.sv
tb/models/ICGx1_ASAP7_75t_R.sv
tb/models/fakeram_256x128.sv
tb/hkc_ref_pkg.sv
tb/hkc_top_tb.sv
