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

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_reg_n"]
reason = "asynchronous resets, each released by its own synchronizer"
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
