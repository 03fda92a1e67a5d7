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
