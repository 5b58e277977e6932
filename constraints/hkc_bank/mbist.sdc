# hkc_bank MBIST mode

# The bank has no mode pin. Its BIST controller runs on core_clk behind the
# functional ports, and the tag and slab paths keep their functional timing,
# so this mode takes the functional constraints unchanged.
source constraints/hkc_bank/func.sdc
