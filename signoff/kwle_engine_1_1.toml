# Engine sign-off, release 1.1: the engine laid out again on the updated kit
include = "signoff/kwle_engine.limits.toml"
design = "designs/kwle_engine.json"

# Build folder; another one is given with -D build=FOLDER
[vars]
build = "build"
# Stage of each level's layout: "coupling" after the coupling stage, "." the routed layout before it
stage_dir = "coupling"

[files]
synth = "$build/release_1_1/kwle_engine/synth/kwle_engine.v"
def = "$build/release_1_1/kwle_engine/$stage_dir/final/kwle_engine.def"
gds = "$build/release_1_1/kwle_engine/$stage_dir/final/kwle_engine.gds"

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

# The release's aims against release 1.0.2 after its ECO: slack no worse, fewer cells, less area and power
[[goal]]
figure = "setup_slack_ns"
min = 0.0272

[[goal]]
figure = "hold_slack_ns"
min = 0.0098

[[goal]]
figure = "placed_cells"
max = 28332

[[goal]]
figure = "cell_area_um2"
max = 4384.6

[[goal]]
figure = "power_mw"
max = 31.949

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
sdc = ["constraints/release_1_1/kwle_engine.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/release_1_1/kwle_engine.sdc"]

# Engine ports are registered at both ends; the spine slice's register and
# wire take 40% of the period outside the engine. The data inputs' minimum
# delay is 40 ps (4.24%): the top's registers launch them at least that long
# after the engine's registers clock, at FF and SS with coupling left out
# (make input-budget), so the engine pads its input paths for hold only
# beyond it.
[[timing.port]]
name = "*"
input_pct = [4.242, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after placement"
