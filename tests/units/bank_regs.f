rtl/hkc_pkg.sv
rtl/common/hkc_sync.sv
rtl/common/hkc_cdc_reg.sv
rtl/common/hkc_ring_node.sv
rtl/bank/hkc_bank_regs.sv
tests/units/bank_regs_tb.sv
