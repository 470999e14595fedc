include = "signoff/mtb_core.limits.toml"
design = "designs/mtb_core-eco.json"

# the revised issue rule: RTL and bench from the patched copy that make revision builds, layout from
# the change on the base's routed database
[files]
synth = "build/mtb_core-eco/synth/mtb_core.v"
def = "build/mtb_core-eco/final/mtb_core.def"
gds = "build/mtb_core-eco/final/mtb_core.gds"

# The revision keeps the base's clock tree, memories, outline and pins, and every other cell where it
# stood. The new flops hang on existing clock leaves, which clock_tree counts as changed sinks; the
# edits removed 17 gates of the old grant cones, and legalization moved two resized cells. The power
# grid has no item of its own, and layers would take every wire of M1 to M6, where the changed nets
# are routed again, so scripts/check_eco.py compares the supply wiring (make check-eco-mtb_core).
[frozen]
start = "build/mtb_core/final/mtb_core.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["*u_issue*compression_q*", "*u_issue*aged_q*", "*u_issue*timer_q*", "*start_compress_q*",
  "u_engine.u_issue._569_", "u_engine.u_issue._570_", "u_engine.u_issue._573_", "u_engine.u_issue._576_",
  "u_engine.u_issue._577_", "u_engine.u_issue._578_", "u_engine.u_issue._582_", "u_engine.u_issue._583_",
  "u_engine.u_issue._584_", "u_engine.u_issue._588_", "u_engine.u_issue._589_", "u_engine.u_issue._590_",
  "u_engine.u_issue._591_", "u_engine.u_issue._592_", "u_engine.u_issue._593_", "u_engine.u_issue._594_",
  "u_engine.u_issue._595_", "u_engine.u_issue._598_", "rebuffer2973", "u_engine._3302_", "u_engine._3322_",
  "u_engine._3351_"]
reason = "new flops on existing clock leaves, the 18 gates of the old grant cones that nothing reads any more, and four cells that the repair resized and legalization then moved by up to one row"

# revision targets: the workload's rate at L = 8 as on the base. The longest leaf wait (at most 64
# cycles) is held by the issue select's assertion in every run and measured by make leaf-wait.
[[goal]]
figure = "bench_cycles_per_permutation"
max = 36.0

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
