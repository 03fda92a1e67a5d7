# Engine sign-off, release 1.2: the engine with its new front, laid out again from release 1.1's flow
include = "signoff/kwle_engine.limits.toml"
design = "designs/kwle_engine_1_2.json"

# Build folder; another one is given with -D build=FOLDER
[vars]
build = "build"
# Stage of each level's layout: "coupling" after the coupling stage, "." the routed layout before it
stage_dir = "coupling"

[files]
synth = "$build/release_1_2/kwle_engine/synth/kwle_engine.v"
def = "$build/release_1_2/kwle_engine/$stage_dir/final/kwle_engine.def"
gds = "$build/release_1_2/kwle_engine/$stage_dir/final/kwle_engine.gds"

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

# The release's aims: slack no worse than release 1.0.2's after its ECO, and the highest lost_worst that
# the bench's runs print (the engine's worst band) within the specification's 0.40 cycles a pixel
[[goal]]
figure = "setup_slack_ns"
min = 0.0272

[[goal]]
figure = "hold_slack_ns"
min = 0.0098

[[goal]]
figure = "bench_max_lost_worst"
max = 0.40

# Cells, area and power bound nothing, since the new front adds logic. They are recorded beside release
# 1.1's: 27,410 cells, 4,314.7 um2 and 31.947 mW at TT (run s16).
[[goal]]
figure = "placed_cells"

[[goal]]
figure = "cell_area_um2"

[[goal]]
figure = "power_mw"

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
sdc = ["constraints/release_1_2/kwle_engine.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/release_1_2/kwle_engine.sdc"]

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
