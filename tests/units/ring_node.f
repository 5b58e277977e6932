rtl/hkc_pkg.sv
rtl/common/hkc_ring_node.sv
tests/units/ring_node_tb.sv
