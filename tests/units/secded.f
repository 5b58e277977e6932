rtl/common/hkc_secded_encode.sv
rtl/common/hkc_secded_syndrome.sv
rtl/common/hkc_secded_correct.sv
tests/units/secded_tb.sv
