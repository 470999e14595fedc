include = "signoff/mtb_core.limits.toml"
design = "designs/mtb_core.json"

[files]
synth = "build/mtb_core/synth/mtb_core.v"
def = "build/mtb_core/final/mtb_core.def"
gds = "build/mtb_core/final/mtb_core.gds"

[[mode]]
name = "func"
sdc = ["constraints/mtb_core.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mtb_core.shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan; the RTL ties scan_out low"

# Synthesis moves registers of the lanes' carry-save stages and of the external layer's outputs across
# their logic. make equivalence-mtb_core proves the final netlist equal to the RTL at every output and
# memory pin, scan_en held low.
[[retimed]]
registers = ["u_engine.g_lane*.u_lane.*", "u_engine.g_internal_two_cycles.u_linear.u_external.*"]
reason = "retimed by synthesis; the final netlist is proved sequentially equal to the RTL by make equivalence-mtb_core"

# partition budgets: registered on both sides, spine registers at the tap
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4
