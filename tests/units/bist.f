tb/models/fakeram_256x128.sv
rtl/common/hkc_sram.sv
rtl/common/hkc_bist.sv
tests/units/bist_tb.sv
