# Engine sign-off after the kit update's ECO: the frozen engine repaired under the new cells and RC
include = "signoff/kwle_engine.limits.toml"
design = "designs/kwle_engine.json"

# Build folder; another one is given with -D build=FOLDER. The release's stage within each level's ECO
# folder: "coupling" for 1.0.2, the coupling repair after the kit update's ECO; "." for 1.0.1, that ECO alone.
[vars]
build = "build"
release_dir = "coupling"

# The ECO changes no logic, so the synthesized netlist stays the frozen one.
[files]
synth = "$build/kwle_engine/synth/kwle_engine.v"
def = "$build/eco/kwle_engine/$release_dir/final/kwle_engine.def"
gds = "$build/eco/kwle_engine/$release_dir/final/kwle_engine.gds"

# Placement leaves the fill aside. The ECO's repair only adds and sizes cells here; a cell it takes out
# goes under except, with a reason.
[frozen]
start = "$build/kwle_engine/final/kwle_engine.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]

# Every corner extracted with the kit update's rules
[[corner]]
name = "SS"
role = "slow"
rcx = "$build/kit_update/rcx_patterns.rules"

[[corner]]
name = "TT"
role = "typical"
rcx = "$build/kit_update/rcx_patterns.rules"

[[corner]]
name = "FF"
role = "fast"
rcx = "$build/kit_update/rcx_patterns.rules"

# Changes of the ECO: their sum within 4% of the frozen engine's 28,159 cells (fill, taps and macros
# aside), a cell both resized and moved counting twice
[[goal]]
figure = "eco_changes"
value = "cells_added + cells_removed + cells_resized + cells_moved"
max = 1126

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
