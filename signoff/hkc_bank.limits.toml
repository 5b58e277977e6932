# hkc_bank: one bank partition of rokycany-hkc, hardened once and placed eight times
kind = "block"
kit = "asap7"
cells = 72000                  # twice the planned 36,000; synthesis may hold 1.5 times this

[limits]
ir_drop_pct = 1.0              # the bank's share of 3% a rail; the top takes 2%

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x128 = 4.0 # each macro taken as accessed every cycle

[[timing.clock]]
name = "core_clk"
modes = ["func", "mbist"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "ring_clk"
modes = ["func", "mbist"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.025]

# outline at RTL freeze: 177.552 x 199.8 um, macros and cells at 63% utilization
[[goal]]
figure = "die_area_um2"
max = 35475
