# hkc_top: the top of rokycany-hkc, with eight hkc_bank partitions
kind = "block"
kit = "asap7"
cells = 64000                  # twice the planned 32,000 of the top's own logic

[limits]
ir_drop_pct = 2.0              # the top's share of 3% a rail; each bank takes 1%

[routing]
top_layer = "M7"
top_supply_layer = "M9"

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

# north edge: packet pipeline
[[timing.port]]
name = ["lkp*", "rsp*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.333]
output_ns = [0.0, 0.333]

# south edge: transport engine and time base
[[timing.port]]
name = ["lease*", "time_base*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.417]
output_ns = [0.0, 0.417]

# west and east edges: register ring
[[timing.port]]
name = ["ring_in*", "ring_out*"]
modes = ["func", "mbist"]
input_ns = [0.0, 1.6]
output_ns = [0.0, 1.6]

# scan ports at the 5 ns shift clock: 40% of the period for the tester
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# every port, every mode: neighbouring blocks drive and load it
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# throughput and MBIST
[[goal]]
figure = "bench_lookup_rate_pct"
min = 100.0

[[goal]]
figure = "bench_mbist_cycles"
max = 39999

# strip outline at RTL freeze: 1,523.232 x 356.13 um; it never grows
[[goal]]
figure = "die_area_um2"
max = 542469
