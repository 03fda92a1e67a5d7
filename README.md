# Kerman-WLE

Kerman-WLE is the WebP lossless encoder of the phone media processor. It takes
an ARGB image that upstream logic has already transformed, codes it with LZ77
backward references, a 128-entry colour cache and length-limited canonical
prefix codes, and writes a WebP lossless bitstream to memory through a 128-bit
AXI4 write port. Six identical engines each code one row band; the top level
feeds them from a 256-bit AXI4-Stream, merges their statistics, builds the
codes and the header, and merges their output words. Software programs it over
APB4. The block is built on ASAP7 at 1.06 GHz (943 ps): six hardened engines on
a spine, 94 SRAM macros.

<img src="runs/pictures/kwle_top_floorplan.png" width="600" alt="top floorplan">

*The top of run st13, the frozen layout that `make signoff` rebuilds: two
rows of three engines on the spine, the top's four SRAMs at the spine's
ends, the spine's cells coloured by unit, the M7 corridors as blue bands;
supply layers are not drawn (runs/pictures/kwle_top_floorplan.svg; the
static drop that sign-off solved, fed at the modelled bump array, is drawn in
runs/pictures/kwle_top_drop_VDD.svg and kwle_top_drop_VSS.svg).*

## Status: release 1.0.2

**Both levels are signed off, frozen and after the kit update's ECO with
release 1.0.2's coupling repair: SIGNOFF PASS in all four configurations,
the top after the ECO for the first time. The coupling bound after the ECO
meets the frozen design's figures in both modes.** The figures below
come from commit `349b893`: one `make signoff` from a clean checkout of it,
on an empty build folder with `SIGNOFF_RECORD=--record` (run s14,
runs/signoff_1_0_2.rst), gave these verdicts and passed every own step
(16 of 16, `coupling-bound` and `layout-digest` among them):

| configuration | verdict | run |
|---|---|---|
| engine, frozen | SIGNOFF PASS (28 checks) | s14 |
| top, frozen | SIGNOFF PASS (29 checks) | s14 |
| engine, after the ECO | SIGNOFF PASS (29 checks) | s14 |
| top, after the ECO | SIGNOFF PASS (30 checks) | s14 |

Run s14 rebuilt all 12 final DEF and GDS files (frozen, 1.0.1 ECO, 1.0.2)
byte for byte equal to those of the two earlier clean runs of this
release, s12 (`2797151`, runs st14, se8, ste8 for its three other
configurations) and s13 (`66f648a`), and sign-off's figures equal theirs.
Run s12's `layout-digest` step failed on two 1.0.1 ECO GDS files that
`make eco` did not build under 1.0.2, mended at `66f648a`; s13 and s14 pass
it. After `66f648a`, commit `ba37940` has the layout scripts call the
layout tool's own commands through procedures in tools/ (no setting
changed), and `make portability` (`349b893`, with the option audit of
`6fe4108`) checks that the tools' own words stand nowhere else and that
the layout scripts give OpenROAD's commands only OpenROAD's options; later commits change records
and documents only. CI passed on `349b893` (20 minutes, beside a sign-off
run) and on `0bac39e` (19 minutes, with the option audit).

What changed from release 1.0.1: the kit update's ECO changed one engine
cell and no top cell, since sign-off grounds each coupling capacitance once
and every path met. The project's coupling bound (flat timing with every
coupling capacitance doubled at SS) read -146.6 ps worst and -27,629 ps
TNS after it, against -83.4 and -2,803 ps frozen. Release 1.0.2 adds the
coupling repair, a stage of its own after the kit update's ECO at both
levels (`flow/coupling.tcl`, in `build/eco/LEVEL/coupling`):

* Diagnosis first (run xd1, runs/coupling_diagnosis.rst): 1,279 endpoints
  failed, mostly the top's long M7 spine paths driven by small, often L-Vt,
  cells; the engines' 540 are 90 endpoints six times over.
* The repair works on the nets of the failing paths of the 1.0.1 ECO
  layouts, listed by `make coupling-nets` (flow/coupling_nets), under a
  model of the bound in each level's session (the update's extraction
  rules with the coupling column scaled, calibrated against the flat bound,
  run cr0). It swaps thresholds first, then sizes and buffers, keeps every
  start cell in place, routes each round's changes (double spacing for
  nets of a large coupling share) and keeps a round only if the routed
  result gains (runs cr1 to cr7, runs/coupling_repair.rst). Changes that
  keep limits, hold and setup after it form a class of their own.
* Changes against the frozen layouts: engine 174 added and 248 resized
  (1.50%), top 827 added and 1,045 resized (3.52%), none moved or removed.
  The late launch leaf of `u_ingress.skid_valid` is left for release 1.1.
* `RELEASE` chooses the release (1.0.2 by default); `make RELEASE=1.0.1
  ECO_DIR=build/eco101 eco` rebuilt 1.0.1's ECO layouts from this checkout
  byte for byte (run eb1), and `make layout-digest` compares the frozen and
  1.0.1 ECO layouts of every build with runs/layout_digests.txt.
* `make coupling-bound`, a step of `make signoff`, compares the bound with
  the frozen design's figures and fails on a miss.

The frozen layouts did not change: their digests equal release 1.0.1's.
The figures below come from commit `2797151` and the runs named, which
run s14 of `349b893` repeated exactly (rows in
runs/runs.csv); earlier releases are recorded in runs/signoff_1_0_1.rst,
runs/signoff_clean_9e8e122.rst and runs/signoff_retry_5336ffb.rst.

<img src="runs/pictures/kwle_top_eco_1_0_2.png" width="600" alt="top after the ECO">

*The top after release 1.0.2's ECO (run s12's layout, the same DEF as run
cr7's): 827 cells added (red) and 1,045 resized (blue) against the frozen
layout, none moved or removed; most sit on the spine between the engine
rows (`make eco-pictures`).*

## Targets and measured results

| target | specification | frozen design | after the ECO | run |
|---|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 943 ps | engine +29.4 ps, top +38.1 ps; flat +28.3 ps | engine +27.2 ps, top +39.6 ps; flat +27.1 ps (1.0.1: +24.0, +33.1, +22.9) | s12, st14, se8, ste8, flat |
| hold, also at FF | met | engine +8.6 ps, top +8.6 ps; flat +8.6 ps | engine +9.8 ps, top +10.4 ps; flat +9.8 ps | s12, st14, se8, ste8, flat |
| scan shift at 10 ns | met | flat +190.4 ps setup, +8.6 ps hold; all 32 chains of the top shift | flat +185.4 ps setup, +9.8 ps hold | flat, scan-sim |
| scan chains balanced within 10% | every clk chain | 31 clk chains of 1,433 to 1,491 flops (3.9%); pclk chain of 564 | unchanged | check-engine, check-top |
| throughput | 4.0 pixels a cycle | 4.73 (top bench, workload run); model 4.77 | unchanged | st14 |
| 1440x3200 screenshot | about 2.2 ms | 1.84 ms (model's cycle estimate) | unchanged | model |
| engine cells | 25,000 placed (estimate); corrected plan 28,200 | 22,001 synthesized, 28,159 placed | 28,333 placed | s12, check-targets, check-eco |
| top cells | 16,000 placed (estimate); corrected plan 54,600 | 42,713 synthesized, 53,247 placed | 54,074 placed | st14, check-targets, check-eco |
| SRAM macros | 94 | 94 (6 x 15 + 4) | unchanged | |
| SLVT share | at most 28% | engine 3.2%, top 7.1%, block 4.1% of 222,201 cells | engine 4.1%, top 10.0%, block 5.6% of 224,072 cells | check-targets, check-eco |
| cells the kit update bans | none | 0 at both levels | 0 at both levels | check-targets, check-eco |
| ECO change | at most 4% of instances (engine 1,126, top 2,129) | | engine 422 (1.50%: 174 added, 248 resized), top 1,872 (3.52%: 827 added, 1,045 resized); none moved or removed | check-eco, se8, ste8 |
| coupling bound: flat, every coupling doubled at SS, left out at FF | no worse than frozen in each mode | func -83.4 ps, TNS -2,803 ps (data nets -79.5, -2,581); shift -47.1, -55.7 (-48.1, -57.1); hold -14.5 ps (data -16.4) | func -69.8 ps, TNS -1,278.3 ps (data nets -53.5, -798.4); shift +43.6, 0 (+43.5, 0); hold -14.0 ps (data -16.0); 1.0.1's ECO: -146.6 ps, -27,629 ps | coupling-bound in s12 |
| engine utilization | 53% at RTL freeze | 52.7% at the floorplan; 59.8% in the final layout | unchanged | check-targets |
| channels between engines | at most 12 um | 11.72 um | unchanged | check-targets |
| outline | about 3:2; lock: engine 15,255 um2, top 130,134 um2 | die 442.58 x 294.03 um (130,133 um2, 1.51:1); engine 135.16 x 112.86 um (15,254 um2) | unchanged | s12, st14 |
| M7 reservation | one third of the tracks | 33.3% over every engine and across the die, 42 corridors, open in the top's abstract | unchanged; 0 of the 26,196 M7 shapes of the top's signal wires in a corridor after the coupling repair | check-targets, check-eco, handoff |
| pin sides | stream and write south, APB and scan west | all 610 ports on their sides | unchanged | check-targets |
| static IR drop | 2.5% per rail, 1.0% in an engine, 1.5% at the top; mesh fed at the modelled bump array | engine 0.65%; top: engines' points 0.74% VDD, 0.68% VSS, top's cells 0.42% and 0.39%; own check 0.99% and 1.01% | engine 0.68%; top: engines' points 0.75% and 0.69%; own check 0.99% and 1.01% | s12, st14, se8, ste8, ir-top-bumps, ir-top-eco |
| power at TT, workload | no target; macros at 1.6, 1.1 and 0.7 mW each | engine 31.76 mW (macros 20.07); top 218.97 mW (six engines 190.54, its four SRAMs 6.40) | engine 31.95 mW, top 220.64 mW | s12, st14, se8, ste8 |
| DRC, LVS | clean | clean at both levels | clean at both levels | s12, st14, se8, ste8 |
| timing under the update, before the ECO | a margin | with the update's RC and rules before repair, in the ECO run's own timing: engine +12.1 ps, top +20.2 ps setup at SS, +9.2 and +10.6 ps hold at FF; no endpoint fails | | doc, "Kit update: change report" |

The kit update's change report (doc, "Kit update: change report") gives the
ECO's tables by stage, class and corner, the coupling repair's moves and the
paths they serve, and the bound against its targets; the integration notes
(section "Hand-off views") list the views of both levels, frozen and after
the ECO (rebuilt by `make handoff-eco` on run s12's build).

## Repository

| folder | contents |
|---|---|
| doc/ | specification, interface, integration notes (with the hand-off views), design review, the kit update's change report |
| rtl/ | SystemVerilog, one module per file |
| model/ | C++ reference model and the generated distance tables |
| tb/ | top and engine testbenches, scan and reset benches, macro simulation models |
| tests/ | test-case generator, cases with the model's expected outputs, decode test |
| constraints/ | SDC by level and mode |
| flow/ | layout scripts, one for each stage; the kit update's ECO (flow/eco.tcl), the coupling repair (flow/coupling.tcl, with its net lists in flow/coupling_nets) and the hand-off views |
| scripts/ | floorplan, target, scan, reset and drop checks, the bump array's feed points, flat timing, the coupling bound and its diagnosis, the views' worst hold paths, cell breakdown, kit update, ECO change count and report, pictures |
| tools/ | the synthesis script, the layout tool's repair settings and its own commands as procedures, the list of the tools' own words, and everything else that names the team's tools (tools/README.rst) |
| signoff/ | sign-off configurations (frozen and after the ECO), locked limits and the pending list |
| runs/ | runs table, run records and layout pictures |

## Building

The project needs the ASAP7 platform of OpenROAD-flow-scripts, the team's
synthesis, layout, simulation and equivalence tools (see tools/README.rst),
the `signoff` command, Verilator, OpenROAD, KLayout, g++ and Python 3 with
venv (the decode test installs Pillow into build/venv).

```
make ci                  # the test command (below)
make signoff             # both levels and their ECO built and signed off, with every own check (about 120 minutes)
                         # RELEASE=1.0.1 builds and signs off the kit update's ECO alone (1.0.2 by default)
make engine top          # both levels to GDS and the engine's views
make kit-update eco      # the kit update derived from the installed kit, and the ECO of both levels
make coupling-nets       # the coupling repair's net lists from the 1.0.1 ECO layouts, compared with the committed ones
make coupling-bound      # the coupling bound after the ECO against the frozen design's figures
make eco-pictures        # both levels after the ECO with the changed cells marked
make handoff             # GDS, LEF, Liberty at SS/TT/FF, netlist, SPEF and SDC of both levels, frozen
                         # (build/handoff) and after the ECO with the update's rules (build/handoff_eco)
make ir-top-bumps        # the top's own static drop check, fed at the modelled bump array
make ir-top-eco          # the same on the ECO's top
make ir-top              # the same with the M9 straps held at the supply along their length
make bump-sources        # sign-off's feed points for the bump array, from the top's final DEF
make check-sources       # the committed feed points equal the final layouts'
make check-views         # each corner's timing model of the engine carries its own corner's delays
make eco-report          # the change report's tables (doc/eco_tables.rst)
make bench-checks        # every run of both benches with the checkers bound into the units
make macro-power-views   # the kit macros' views without power groups, for sign-off's power and drop
make portability         # the tools' own words stand only in tools/ (files, commit messages), and the
                         # layout scripts give OpenROAD's commands its own options only (runs/portability_audit.rst)
make layout-digest       # SHA-256 of the final DEFs and GDS files, the frozen and 1.0.1 ECO ones compared with runs/layout_digests.txt
make cell-breakdown picture-floorplan-top picture-drop-top
tests/run_bench.sh top   # the top bench's runs by hand
```

`make ci` runs the sign-off of sources, benches and mutants at both levels,
rebuilds the model's expected outputs and decodes every case with a standard
WebP decoder, takes the engine through placement with the floorplan check and
proves the placed netlist equal to the RTL, runs the timing-view check, the
feed-point generator, the macro power views, the bound's rules, its
comparison, the layout digests and the portability check on written
cases, one of each of which it must fail, and the portability check on
the checkout and its commit messages (`make ci-scripts`), runs both benches with their bound
checkers (`make bench-checks`), and runs the early sign-off of the engine's
placed layout and the top's synthesized netlist. `build/` holds every result
and may be a link to a cache folder.

## Open items

Every open item stands in signoff/pending with its figure and cause:

* An engine's worst band: periodic content loses 0.42 and six-colour noise
  0.83 cycles a pixel against 0.40 (the workload gives 4.73 pixels a cycle
  against 4.0).

Known weaknesses, not pending rows:

* Mutants that survive (runs/mutants.rst): in the engine's draw, the hash
  unit's `d_valid` term, which can change only flags of an empty stage (the
  argument and its bound checks), and its `l_hashed` advance, which only
  adds stalls and which the top bench's beat times catch in a scratch copy,
  but not the engine bench. In the top's draw, the bucket-index fold bit,
  the packer's reset term and the writer's clear term, each with its
  written argument and bound claim. The claims and the engine's stall
  checkers run only in `make bench-checks`, since sign-off's design check
  refuses a bench that binds into the design; the engine's lost-cycle
  latency (278 cycles) and the top's beat-time offset were measured, not
  derived.
* Sign-off's drop puts each engine's current at the centre of each of its
  M6 pins. With the specified macro power it passes with margin (0.74%),
  and the project's own check with the current spread along the pins reads
  0.99%. The macros' power is the specification's assumption, so power and
  drop are estimates.
* Crosstalk is not analysed by sign-off, and the project only bounds it,
  with every coupling doubled at once and no timing windows (`make
  coupling-bound`, runs/coupling_timing.rst). After release 1.0.2 the bound
  meets the frozen design's figures, but 160 func endpoints still read
  negative under it (worst -69.8 ps, an engine's `tbl_rdata` into the code
  table), as 187 did frozen; hold with coupling left out reads -14.0 ps on
  the stream's inputs, which the repair does not touch.
* The coupling repair times each level under a model of the bound, the
  layout tool's extraction with the coupling scaled by 1.8 (top) and 1.9
  (engine), fitted on a few worst paths of the 1.0.1 layouts (run cr0); on
  other paths the model and the flat bound differ by tens of ps, which is
  why the repair's rounds are judged routed and the release is judged by
  the flat bound. The engine's ports on crossing paths take the whole flat
  miss in the engine's session, so both levels repair them. The late launch
  leaf of `u_ingress.skid_valid` (65 ps) stays for release 1.1.
* The repair spent 3.52% of the top's cells of the 4% allowed, and raised
  the SLVT share at the top from 7.1% to 10.0%.
* The top's 1,511 hold buffers, 1,119 of them in the writer (`make
  cell-breakdown` on st10's layout, which st13 repeats), sit mostly on the
  engines' words into the writer's queues and come from timing the engines'
  port registers at zero skew to the spine's (runs/cell_breakdown.rst, on an
  earlier top).
* `make portability` finds only the words that tools/own_words.txt lists
  (the layout tool's own commands from its guide, the own options in use,
  the synthesis tool's own commands, the equivalence job's keys); the
  simulator's options were not listed one by one. The option audit asks
  OpenROAD as installed here and sees commands only where a command can
  start on a line (runs/portability_audit.rst).
* The top's timing models in the hand-off leave out the SDC's driving
  cells, so their worst FF hold reads -2.1 ps against +8.6 ps with the
  driver, on the path from `scan_in[24]` into the first flop of its chain
  (`make view-paths`; integration notes, section "Timing of the views").
