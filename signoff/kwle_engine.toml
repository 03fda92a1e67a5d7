# Engine sign-off: the block hardened once and placed six times
include = "signoff/kwle_engine.limits.toml"
design = "designs/kwle_engine.json"

# Build folder; another one is given with -D build=FOLDER
[vars]
build = "build"

[files]
synth = "$build/kwle_engine/synth/kwle_engine.v"
def = "$build/kwle_engine/final/kwle_engine.def"
gds = "$build/kwle_engine/final/kwle_engine.gds"

# Power and drop read the kit's macro views without their power groups (make macro-power-views), so
# that each macro counts only the specification's figure; timing at SS and FF reads the kit's views.
[[macro]]
name = "fakeram_256x64"
lib = { typical = "$build/macro_power/fakeram_256x64.lib" }

[[macro]]
name = "fakeregfile_128x64"
lib = { typical = "$build/macro_power/fakeregfile_128x64.lib" }
model = ["tb/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
lib = { typical = "$build/macro_power/fakeregfile_64x64.lib" }
model = ["tb/macros/fakeregfile_64x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/kwle_engine.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kwle_engine.sdc"]

# Engine ports are registered at both ends; the spine slice's register and
# wire take 40% of the period outside the engine.
[[timing.port]]
name = "*"
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after placement"
