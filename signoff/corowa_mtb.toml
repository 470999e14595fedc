include = "signoff/corowa_mtb.limits.toml"
design = "designs/corowa_mtb.json"

[files]
synth = "build/corowa_mtb/synth/corowa_mtb.v"
def = "build/corowa_mtb/final/corowa_mtb.def"
gds = "build/corowa_mtb/final/corowa_mtb.gds"

[[mode]]
name = "func"
sdc = ["constraints/corowa_mtb.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/corowa_mtb.shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.v"]

[[macro]]
name = "mtb_core"
lef = "build/mtb_core/views/mtb_core.lef"
gds = "build/mtb_core/final/mtb_core.gds"
lib = { slow = "build/mtb_core/views/mtb_core_SS.lib", typical = "build/mtb_core/views/mtb_core_TT.lib", fast = "build/mtb_core/views/mtb_core_FF.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan; the RTL ties the top's chain outputs low"

# outputs that the tree's limits hold at 0
[[allow]]
what = "constant_output"
names = ["node_index[20]", "node_index[21]", "node_index[22]", "node_index[23]", "node_index[24]", "node_index[25]", "node_index[26]", "node_index[27]", "node_index[28]", "node_index[29]", "node_index[30]", "node_index[31]", "node_level[5]"]
reason = "a tree has at most 2^20 leaves (n <= S + 14, S <= 6), so node indices fit 20 bits and levels stay under 32; the ports keep the widths of the interface"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.cross_request", "u_reg_port.cross_ack"]
reason = "request and acknowledge levels of the register port's four-phase handshake, two stages each way"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.hold_address", "u_reg_port.hold_data", "u_reg_port.hold_write"]
reason = "held by the register side from the request until the acknowledge; the core side acts on them only while the synchronized request is high"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.core_rdata"]
reason = "written by the core side before it raises the acknowledge and held until the request falls; the register side takes it on the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_core_reset_sync.*"]
reason = "the core reset into its own domain's synchronizer, which clears at once and releases after two edges of clk_core; the reset pipeline's plain stages carry both to the domain's flops"
modes = ["func"]

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_reg_n"]
to = ["u_reg_reset_sync.*", "u_core_reset_reg_sync.*", "u_reg_reset_core_sync.*"]
stages = 4
reason = "each reset into a synchronizer of the register port's clocks, behind which two plain stages (u_reg_reset_flag, u_core_reset_reg_flag, u_reg_reset_core_flag) carry its assertion as well as its release to the register port on edges of that clock"
modes = ["func"]

# drivers and loads of the SDC
[[timing.port]]
name = ["row_*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 2

[[timing.port]]
name = ["node_*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = ["reg_*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = ["clk_core", "clk_reg"]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = ["rst_*", "scan_*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

# scan ports in func keep the shift share of the period
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
