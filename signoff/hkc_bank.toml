# hkc_bank: the bank partition, hardened once and placed eight times
include = "signoff/hkc_bank.limits.toml"
design = "designs/hkc_bank.json"
patience = 2

[files]
synth = "build/hkc_bank/synth/hkc_bank.v"
def = "build/hkc_bank/final/hkc_bank.def"
gds = "build/hkc_bank/final/hkc_bank.gds"

[[mode]]
name = "func"
sdc = ["constraints/hkc_bank/func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/hkc_bank/mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hkc_bank/shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# bank port budgets, one set for all eight placements
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# spine ports: one registered cycle of wire from the top's centre registers
[[timing.port]]
name = ["req*", "rsp*", "lop_*", "ack_*", "time_base*", "mbist_*", "bank_ready", "bank_idle", "core_rst_n"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]

# ring hops between neighbouring banks split the 4 ns cycle evenly
[[timing.port]]
name = ["ring_*", "bank_id*"]
modes = ["func", "mbist"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.333]
output_ns = [0.0, 0.333]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the layout flow"

# register crossings between core_clk and ring_clk (hkc_cdc_reg, four-phase handshake)
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_config_cdc.request", "u_regs.u_config_cdc.acknowledge", "u_regs.u_count_cdc.request", "u_regs.u_count_cdc.acknowledge"]
reason = "each handshake's request and acknowledge enter a two-flop synchronizer on the other clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.core_hold_n"]
reason = "the core's hold after its reset enters a two-flop synchronizer on ring_clk, which resets the ring side of the crossings"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_config_cdc.hold", "u_regs.u_count_cdc.hold"]
to = ["u_regs.u_config_cdc.dst_data", "u_regs.u_count_cdc.dst_data"]
reason = "the held word stays still from its accept until the acknowledge returns, and dst_data loads it only on the synchronized request"

# bit 5 of the length only marks 32, which length minus one in five bits already holds
[[allow]]
what = "unread_input"
names = ["lop_data[131]"]
reason = "the bank keeps length minus one in five bits, and the top sends only lengths 1 to 32, so bit 5 of the length never changes what is stored"
