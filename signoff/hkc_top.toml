# hkc_top: the top, with eight hkc_bank partitions
include = "signoff/hkc_top.limits.toml"
design = "designs/hkc_top.json"
patience = 3

[files]
synth = "build/hkc_top/synth/hkc_top.v"
def = "build/hkc_top/final/hkc_top.def"
gds = "build/hkc_top/final/hkc_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/hkc_top/func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/hkc_top/mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hkc_top/shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "hkc_bank"
lef = "build/hkc_bank/views/hkc_bank.lef"
gds = "build/hkc_bank/final/hkc_bank.gds"
lib = { slow = "build/hkc_bank/views/hkc_bank_slow.lib", typical = "build/hkc_bank/views/hkc_bank_typical.lib", fast = "build/hkc_bank/views/hkc_bank_fast.lib" }
report = "build/signoff/hkc_bank/report.json"

# ring chains' scan ports, through the banks and of the top's own flops, hold ring flops and take the ring budget in the functional modes
[[timing.port]]
name = ["scan_in[126]", "scan_out[126]", "scan_in[127]", "scan_out[127]", "scan_in[128]", "scan_out[128]", "scan_in[129]", "scan_out[129]", "scan_in[130]", "scan_out[130]", "scan_in[131]", "scan_out[131]", "scan_in_top[26]", "scan_out_top[26]", "scan_in_top[27]", "scan_out_top[27]"]
modes = ["func", "mbist"]
input_ns = [0.0, 1.6]
output_ns = [0.0, 1.6]

# core chains' scan inputs at 40% of the core period in the functional modes
[[timing.port]]
name = "scan_in*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.333]

# core chains' scan outputs end in the east bank: a register beside the pin takes them
[[timing.port]]
name = "scan_out*"
modes = ["func", "mbist"]
output_ns = [0.0, 0.2]

# functional ports at 40% of the shift period in shift
[[timing.port]]
name = ["lkp*", "rsp*", "lease*", "time_base*", "ring_in*", "ring_out*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the layout flow"

# resets and the MBIST start pin, asynchronous at the west edge
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
to = ["u_reset.u_core_sync.meta", "u_reset.u_ring_sync.meta"]
reason = "each reset pin enters its own two-flop synchronizer, which the top's reset pipeline follows"

[[crossing]]
scheme = "synchroniser"
from = ["mbist_start"]
to = ["u_mbist.u_start_sync.meta"]
reason = "the tester's start level enters a two-flop synchronizer on core_clk"

# register crossings between core_clk and ring_clk (hkc_cdc_reg, four-phase handshake)
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_start_cdc.request", "u_regs.u_start_cdc.acknowledge", "u_regs.u_status_cdc.request", "u_regs.u_status_cdc.acknowledge"]
reason = "each handshake's request and acknowledge enter a two-flop synchronizer on the other clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.core_hold_n"]
reason = "the core's hold after its reset enters a two-flop synchronizer on ring_clk, which resets the ring side of the crossings"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_start_cdc.hold", "u_regs.u_status_cdc.hold"]
to = ["u_regs.u_start_cdc.dst_data", "u_regs.u_status_cdc.dst_data"]
reason = "the held word stays still from its accept until the acknowledge returns, and dst_data loads it only on the synchronized request"
