rtl/common/hkc_sync.sv
rtl/common/hkc_cdc_reg.sv
tests/units/cdc_reg_tb.sv
