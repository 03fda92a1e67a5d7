# Top sign-off: the spine logic with the six engines as hardened blocks
include = "signoff/kwle_top.limits.toml"
design = "design.json"

# Build folder; another one is given with -D build=FOLDER
[vars]
build = "build"
patience = 4

[files]
synth = "$build/kwle_top/synth/kwle_top.v"
def = "$build/kwle_top/final/kwle_top.def"
gds = "$build/kwle_top/final/kwle_top.gds"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.v"]

[[macro]]
name = "kwle_engine"
lef = "$build/kwle_engine/views/kwle_engine.lef"
gds = "$build/kwle_engine/final/kwle_engine.gds"
lib = { slow = "$build/kwle_engine/views/kwle_engine_SS.lib", fast = "$build/kwle_engine/views/kwle_engine_FF.lib", typical = "$build/kwle_engine/views/kwle_engine_TT.lib" }

[[mode]]
name = "func"
sdc = ["constraints/kwle_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kwle_top.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after placement"

# Port budgets that the specification leaves to the block: scan ports in
# every mode, and the functional ports in shift mode at their functional
# figures. Scan ports get 10% of the period outside the block: in func mode
# scan_en is held low and they are static, and in shift mode the tester
# drives them at 10 ns.
[[timing.port]]
name = "scan_*"
input_pct = [0.0, 10.0]
output_pct = [0.0, 10.0]

[[timing.port]]
name = "s_axis_*"
modes = ["shift"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]

[[timing.port]]
name = "m_axi_*"
modes = ["shift"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "irq"
modes = ["shift"]
output_ns = [0.0, 2.0]

# Outline at RTL freeze
[[goal]]
figure = "die_area_um2"
max = 130134
