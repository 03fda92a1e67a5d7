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

<img src="runs/pictures/kwle_top_1_1.png" width="600" alt="top of release 1.1">

*The top of release 1.1 after its coupling stage (run s16's layout): two
rows of three engines on the spine, the top's four SRAMs at the spine's
ends, the spine's cells coloured by unit and the clock buffers as dots, the
M7 corridors as blue bands; supply layers are not drawn (`make
picture-1-1`).*

## Status: release 1.1

**Release 1.1 lays both levels out again from the same RTL on the updated
kit, with no ECO, and signs them off: the engine SIGNOFF PASS, and the top passes every check of its locked limits and fails two of the release's own goals (hold +10.0 ps against +10.4 ps, power 221.29 mW against 220.64 mW), which stand in signoff/pending.** The figures come from
commit `18d2bc4`: one `make signoff` from a clean checkout of it, on an empty
build folder with `SIGNOFF_RECORD=--record` (run s16,
runs/signoff_1_1.rst), which builds and signs off release 1.1 and runs its
own checks (12 of its 13 steps pass; `coupling-bound-1-1` fails on shift mode's one path, 4 of its 12 figures, while every functional and hold figure meets its target):

| configuration | verdict | run |
|---|---|---|
| engine, release 1.1 (`kwle_engine_1_1`) | SIGNOFF PASS (28 checks) | s16 |
| top, release 1.1 (`kwle_top_1_1`) | SIGNOFF FAIL on goals alone (28 checks passed); both goals in signoff/pending since the run | s16 |

What release 1.1 changes (runs/release_1_1.rst):

* Every layout stage reads the kit update: its banned cells as don't-use,
  the 10% higher M1 to M7 capacitance in the layer RC, and its extraction
  rules; sign-off extracts every corner with them. Release 1.1's
  constraints (`constraints/release_1_1`), settings and clock plan
  (`flow/release_1_1`) and sign-off configurations (`signoff/*_1_1.toml`)
  are files of their own. `RELEASE` chooses the release (1.1 by default);
  `make rebuild-1-0-2` rebuilt release 1.0.2 (frozen, 1.0.1's ECO and
  1.0.2's ECO) from the 1.1 checkout with all twelve final DEF and GDS files
  equal to the recorded digests (run rb1).
* The top's clock plan gives the writer's 3,072 queue flops a branch of
  their own, clocked with the engines' registers (257 ps at FF against 289
  ps on the tree's leaves), and hangs the launch flop of the pixel enable
  tree where its capture flops clock.
* The engine takes a minimum input delay of 40 ps, derived from the top's
  launches into all six engines with coupling left out and the common path
  counted (43.9 ps at FF, 95.1 ps at SS, `make input-budget`), in place of
  0; the engine's sign-off configuration raises its port budget to match.
* The top's layout pads the stream's inputs 25 ps for hold beyond their
  port budget, since coupling is about a third of their delay.
* A coupling stage of its own from each routed database, on net lists
  derived from 1.1's routed layouts (`make coupling-nets-1-1`) and under
  factors fitted again on them (run cf1), before the bound is judged by
  `make coupling-bound-1-1` against release 1.0.2's figures.
* The cell breakdown classes each hold buffer by the driver its path starts
  from (release 1.0.2's baseline: run cb1, runs/baseline_1_0_2.rst).

CI (`.ci/run` from a fresh clone with an empty HOME) passed on `ce106b4`, the
record of run s16, in 19 minutes; later commits change comments and records
only.

Release 1.0.2's figures (runs s12, st14, se8, ste8, xb1, cb1) are recorded
in runs/signoff_1_0_2.rst and runs/baseline_1_0_2.rst; its layouts, views and
sign-off still build with `RELEASE=1.0.2`.

## Targets and measured results

Release 1.1 against release 1.0.2 after its ECO. A "missed" target is listed
under open items with its cause.

| target | specification or plan | release 1.0.2 after the ECO | release 1.1 | run |
|---|---|---|---|---|
| locked limits, both levels | SIGNOFF PASS | PASS (29, 30 checks) | every limit passes at both levels; engine PASS, top FAIL on two goals | s16 |
| worst setup at SS | no worse than 1.0.2 | engine +27.2, top +39.6, flat +27.1 ps | engine +60.1, top +59.6, flat +57.7 ps | s16 |
| sign-off hold at FF | no worse than 1.0.2 | engine +9.8, top +10.4, flat +9.8 ps | engine +10.3, top +10.0 (missed), flat +10.0 ps | s16 |
| coupling bound, func, every net | -69.8 ps, -1,278.3 ps TNS | -69.8, -1,278.3 | -27.0, -518.6 | s16 (coupling-bound-1-1) |
| coupling bound, func, data nets | -53.5 ps, -798.4 ps | -53.5, -798.4 | -28.0, -267.1 | s16 |
| coupling bound, shift | no negative endpoint | +43.6 ps | -19.9 ps (missed: one path) | s16 |
| hold bound at FF, coupling left out | -14.0 ps every net, -16.0 ps data nets | -14.0, -16.0 | -6.1, -9.8 | s16 |
| engine hold buffers from input ports | at most 100 | 1,060 | 392 (missed) | cb1, cb2 |
| top hold buffers into engine pins | none | 0 | 0 | cb1, cb2 |
| hold buffers in `u_writer` | at most 200 | 1,119 | 98 | cb1, cb2 |
| other hold-buffer classes | their recorded targets | engine macro inputs 728, shift 165, data 1,316; top ingress 203, shift 119 | engine 594, 165, 1,109; top 422 (stream padding), 300 | cb2 (runs/release_1_1.rst) |
| engine cells, area, power at TT | below 1.0.2 | 28,333, 4,384.7 um2, 31.95 mW | 27,410, 4,314.7 um2, 31.947 mW | s16 |
| top cells, area, power at TT | below 1.0.2 | 54,074, 8,191.8 um2, 220.64 mW | 52,687, 8,095.7 um2, 221.29 (missed) mW | s16 |
| SLVT share at the top | at most 10.0% | 10.0% | 7.8% (engine 3.3%) | check-targets-1-1 |
| engines' clock pins at FF | no later than 1.0.2 | 126 to 134 ps late | 132 to 149 ps late (missed for four engines) | input-budget |
| core clock | 943 ps | met | met | s16 |
| static IR drop | 1.0% engine, 1.5% top | engine 0.68%, top 0.75% / 0.69% | engine 0.54%, top 0.75% | s16 |
| scan chains balanced within 10% | every clk chain | 3.9% | 3.9% (31 clk chains of 1,433 to 1,491 flops) | check-top-1-1 |
| DRC, LVS | clean | clean | clean at both levels | s16 |
| throughput, workload | 4.0 pixels a cycle | 4.73 | 4.73 (same RTL) | s16 bench |
| SRAM macros, outline, channels, pin sides, M7 corridors | as the plan | as frozen | unchanged (same floorplan scripts) | check-targets-1-1 |

Power by class at TT on the workload, engine / top (mW): release 1.0.2
after the ECO clock 3.29 / 6.63, sequential 6.30 / 13.86, combinational
2.27 / 2.00, macro 20.10 / 198.16, leakage 0.033 / 0.132; release 1.1
clock 3.35 / 7.40, sequential 6.32 / 13.87, combinational 2.21 / 1.89, macro 20.07 / 198.14, leakage 0.029 / 0.101 (run s16).

The integration notes (section "Hand-off views") list the views of each
release; `make handoff` builds release 1.1's into `build/handoff_1_1`.

## Repository

| folder | contents |
|---|---|
| doc/ | specification, interface, integration notes (with the hand-off views), design review, the kit update's change report |
| rtl/ | SystemVerilog, one module per file; release 1.2's changed engine units in rtl/release_1_2, in place of their namesakes in its RTL list |
| model/ | C++ reference model and the generated distance tables |
| tb/ | top and engine testbenches, scan and reset benches, macro simulation models |
| tests/ | test-case and content-class generators, cases with release 1.1's expected outputs (tests/cases) and release 1.2's (tests/cases_1_2), decode test, the class bench's make targets |
| constraints/ | SDC by level and mode; releases 1.1's and 1.2's own in constraints/release_1_1 and release_1_2 (with the top's layout aims) |
| flow/ | layout scripts, one for each stage; the kit update's ECO (flow/eco.tcl), the coupling repair (flow/coupling.tcl, with its net lists in flow/coupling_nets) and the hand-off views; releases 1.1's and 1.2's settings, clock plans and coupling net lists in flow/release_1_1 and release_1_2 (1.2's reset bound step among them) |
| scripts/ | floorplan, target, scan, reset and drop checks, the bump array's feed points, flat timing and the engine input budget, the coupling bound, its diagnosis and model fit, the views' worst hold paths, cell breakdown by class and driver, clock power by group, kit update, ECO change count and report, pictures |
| tools/ | the synthesis script, the layout tool's repair settings and its own commands as procedures, the list of the tools' own words, and everything else that names the team's tools (tools/README.rst) |
| signoff/ | sign-off configurations (release 1.2: `*_1_2.toml`, with its design files in designs/ and the top's design.json for earlier releases; release 1.1: `*_1_1.toml`; release 1.0.2 frozen and after the ECO), locked limits and the pending list |
| runs/ | runs table, run records and layout pictures |

## Building

The project needs the ASAP7 platform of OpenROAD-flow-scripts, the team's
synthesis, layout, simulation and equivalence tools (see tools/README.rst),
the `signoff` command, Verilator, OpenROAD, KLayout, g++ and Python 3 with
venv (the decode test installs Pillow into build/venv).

```
make ci                  # the test command (below)
make signoff             # release 1.2 built and signed off at both levels, with its own checks (about 75 minutes)
                         # RELEASE=1.1, 1.0.2 (or 1.0.1) builds and signs off that release's configurations
make release-1-2         # release 1.2: both levels with the engine's new front, with their coupling stage
make bench-classes       # the content-class bench, full set, on release 1.2 (CLASS_RELEASE=1.1 for 1.1's RTL)
make bench-classes-short # its short form, in make signoff
make rebuild-1-1         # release 1.1 rebuilt and compared with the recorded layout digests
make rebuild-1-0-2       # release 1.0.2 rebuilt and compared with the recorded layout digests
make cases               # both releases' expected outputs written again by the model, compared with the committed ones
make coupling-nets-1-2   # 1.2's coupling net lists from its routed layouts, compared with the committed ones
make coupling-fit-1-2    # the bound's model in each level's session at several factors (run cf2)
make coupling-bound-1-2 input-budget-1-2 flat-timing-1-2   # 1.2's bound, the engine input budget, flat timing
make picture-1-2         # the picture of 1.2's top above
make release-1-1 coupling-bound-1-1 input-budget flat-timing-1-1 picture-1-1   # the same for release 1.1
make engine top          # release 1.0.2's frozen levels to GDS and the engine's views
make kit-update eco      # the kit update derived from the installed kit, and the ECO of both levels
make coupling-nets       # the coupling repair's net lists from the 1.0.1 ECO layouts, compared with the committed ones
make coupling-bound      # the coupling bound after the ECO against the frozen design's figures
make eco-pictures        # both levels after the ECO with the changed cells marked
make handoff             # GDS, LEF, Liberty at SS/TT/FF, netlist, SPEF and SDC of both levels of release 1.2
                         # (build/handoff_1_2); with RELEASE=1.0.2 frozen (build/handoff) and after the ECO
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
make layout-digest       # SHA-256 of release 1.0.2's final DEFs and GDS files (frozen, 1.0.1 ECO, 1.0.2), compared with runs/layout_digests.txt
make cell-breakdown picture-floorplan-top picture-drop-top
tests/run_bench.sh top   # the top bench's runs by hand
```

`make ci` runs the sign-off of sources, benches and mutants at both levels,
for release 1.0.2's RTL and for release 1.2's, rebuilds both releases' expected outputs and decodes every case with a standard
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

Every open item of sign-off stands in signoff/pending with its figure and
cause:

* An engine's worst band: periodic content loses 0.42 and six-colour noise
  0.83 cycles a pixel against 0.40 (the workload gives 4.73 pixels a cycle
  against 4.0).
* Release 1.1's top misses two of its goals against release 1.0.2: hold at
  FF +10.0 ps against +10.4 ps, since the hold repair stops at its 10 ps
  margin, which the release keeps; and power at TT 221.29 mW against 220.64
  mW, since its clock network takes 0.77 mW more (687 clock buffers against
  569, under the update's clock wire RC).

Release 1.1's targets that are missed and are not sign-off checks, each with
its best figure and the attempts made (runs/release_1_1.rst):

* The coupling bound in shift mode: one path at -19.9 ps, the asynchronous
  reset's 943 ps bound from `rst_n` through the synchronizer's bypass into
  `cfg_bit_phase_q[0][4]`, whose long nets are driven by small cells. The
  coupling stage's model times the functional mode and did not mend it; an
  aim of 700 ps on that bound in the stage's session reached the reset
  tree's hundreds of endpoints and cost the top 31 ps of setup (run ts1),
  so it was dropped. The functional and hold bounds all meet their targets.
* Engine hold buffers on paths from input ports: 392 against at most 100
  (1,060 in 1.0.2). The top's launches give 43.9 ps of input budget at FF;
  what remains comes from the engine tree's spread, the early and late
  derates and the 10 ps repair margin. A 28 ps budget failed routing's
  gate (run ea4), and hanging the engines' clock pins earlier to give more
  put 1,452 hold buffers into the writer (run ta3).
* The engines' clock pins arrive at 132 to 149 ps at FF (late), later than
  release 1.0.2's 126 to 134 ps for four of the six engines (runs ta2, ta3).
* The top's 7,515 setup repair buffers were not read path by path.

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
  M6 pins. With the specified macro power it passes with margin (0.75% on
  release 1.1's top), and the project's own check with the current spread
  along the pins reads 1.08% and 1.20% (0.99% and 1.01% on 1.0.2's). The macros' power is the specification's assumption, so power and
  drop are estimates.
* Crosstalk is not analysed by sign-off, and the project only bounds it,
  with every coupling doubled at once and no timing windows (`make
  coupling-bound-1-1`, runs/coupling_timing.rst). Release 1.1 meets 1.0.2's
  functional and hold figures with room, but the bound moved by tens of ps
  between layouts that sign-off's timing finds alike (-54.4 ps on ta1,
  -101.0 ps on ta4 before the coupling stage), so the figures rest on the
  coupling stage of this one layout.
* The coupling stage times each level under a model of the bound, the
  layout tool's extraction with the coupling scaled by 1.8 (top) and 1.9
  (engine), fitted on each level's worst figures (run cf1); the model's
  TNS at the top is about 1.5 times the flat bound's, and it times the
  functional mode alone.
* The engine input budget takes the common path's credit from the hold
  check through each engine's earliest input only, and the engine's own
  tree at its mean early arrival; `make input-budget` checks the budget on
  the final layouts, not each input's path.
* The clock plan hangs the queues' branch on the one tree net, of those
  within 100 um, that brings them nearest the engines' registers (257 ps
  against 263 ps); the launch flop of the pixel enable tree already clocked
  with its captures in 1.1's tree, so its plan changed nothing.
* Release 1.1's shift-path hold buffers at the top rose from 119 to 300
  (chains stitched across the queues' new leaves), and the stream's 25 ps
  padding put 422 hold buffers into `u_ingress` (203 in 1.0.2).
* Release 1.0.2's records (runs/coupling_repair.rst and others) describe
  its ECO; that release still rebuilds byte for byte (run rb1), but its
  sign-off was not run again from the 1.1 checkout.
* `make portability` finds only the words that tools/own_words.txt lists
  (the layout tool's own commands from its guide, the own options in use,
  the synthesis tool's own commands, the equivalence job's keys); the
  simulator's options were not listed one by one. The option audit asks
  OpenROAD as installed here and sees commands only where a command can
  start on a line (runs/portability_audit.rst).
* The top's timing models in release 1.0.2's hand-off leave out the SDC's
  driving cells, so their worst FF hold reads -2.1 ps against +8.6 ps with
  the driver, on the path from `scan_in[24]` into the first flop of its
  chain (`make view-paths`; integration notes, section "Timing of the
  views"). Release 1.1's views were not read that way.
