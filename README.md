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

## Status: release 1.0.1

**Both levels are signed off as frozen, and the engine also after the kit
update's ECO. The top after the ECO is not signed off: its sign-off is
SIGNOFF OPEN on two items listed as faults of the sign-off command. Every
own check of the project passes.** One `make signoff`, from a clean
checkout of commit `a235914` on an empty build folder with
`SIGNOFF_RECORD=--record`, gave the verdicts below
(runs/signoff_1_0_1.rst). Commit `aa76f9f` then added one lost-cycle case to
the engine bench; sign-off's bench, coverage, mutant and gate-level checks
of the engine passed again on it (run e9: mutants 29 of 30 and 19 of 20).
Later commits change documents, records and the way `make bench-checks`
runs its two benches (side by side); CI passes on them.

| configuration | verdict | run |
|---|---|---|
| engine, frozen | SIGNOFF PASS (28 checks) | s11 |
| top, frozen | SIGNOFF PASS (29 checks) | st13 |
| engine, after the ECO | SIGNOFF PASS (29 checks) | se7 |
| top, after the ECO | SIGNOFF OPEN (28 pass; frozen and change goal open) | ste7 |

What changed from release 1.0: sign-off's power and drop counted each SRAM
and register file at the power of the kit's placeholder views (a fixed
energy on every clock edge) plus the specified figure, so an engine read
96.4 mW where the specified macro figures give 31.8 mW. They now read copies
of those views without their power groups (`make macro-power-views`), so
each macro counts the specification's 1.6, 1.1 or 0.7 mW and nothing else.
With each engine at its corrected power the top's drop passes, and the top
is signed off (runs/macro_power.rst, first shown by runs s10 to ste6 on
commit `779dc3d`). The benches gained runs for the mutants that survived
1.0: lost cycles counted at the engine's ports, a count past 2^19, stall
and claim checkers bound into the units, and beat times and cache holds at
the top (runs/mutants.rst).

Every own step of the target passed: the floorplan and scan checks of both
levels, the check that each corner's timing model of the engine carries its
own corner's delays, the target checks, the check of sign-off's bump feed
points against the final layouts, the scan shift simulation through every
chain (the engine's 4 alone, and the top's 32 with the engines' 24 among
them), the four-state reset simulation on RTL and netlists, flat timing in
both modes on the frozen layouts and on the ECO's, the top's own drop
check fed from the modelled bump array, frozen and after the ECO, the ECO's
change count, both benches with their bound checkers, and the layout
digests. The target itself exits with an error while the top after the ECO
is open.

The design is frozen at commit `9e8e122` for the kit update: its RTL,
constraints and flow rebuild both levels' databases exactly. The final DEFs
of the clean run equal those of the clean build of `5336ffb` (runs s9 to
ste5), whose layout inputs are `9e8e122`'s, byte for byte, and so do the
GDS files without their time stamps; runs/signoff_1_0_1.rst gives the
SHA-256 of each (`make layout-digest`). Later commits changed sign-off's
macro power views and pending list, benches, tests, documents, records and
report scripts; none of them is an input of a layout.

Why the top after the ECO is open: the update needed no change at the top,
so the ECO's final DEF is the frozen DEF and sign-off's frozen check will
not compare a layout with itself; its change goal reads that check.
`make check-eco` stands in: 0 cells added, removed, resized or moved. Both
stand in signoff/pending.

The figures below come from commit `a235914` and the runs named, whose rows
stand in runs/runs.csv, except where a row names another run. The earlier
frozen design (`b5b1cdc`, runs s5 to ste1 and their repeats) is recorded in
runs/signoff_clean.rst, and release 1.0 in runs/signoff_clean_9e8e122.rst
and runs/signoff_retry_5336ffb.rst.

## Targets and measured results

| target | specification | frozen design | after the ECO | run |
|---|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 943 ps | engine +29.4 ps, top +38.1 ps; flat +28.3 ps | engine +24.0 ps, top +33.1 ps; flat +22.9 ps | s11, st13, se7, ste7, flat |
| hold, also at FF | met | engine +8.6 ps, top +8.6 ps; flat +8.6 ps | engine +9.8 ps, top +10.6 ps; flat +9.8 ps | s11, st13, se7, ste7, flat |
| scan shift at 10 ns | met | flat +190.4 ps setup, +8.6 ps hold; all 32 chains of the top shift | flat +165.9 ps setup, +9.8 ps hold | flat, scan-sim |
| scan chains balanced within 10% | every clk chain | 31 clk chains of 1,433 to 1,491 flops (3.9%); pclk chain of 564 | unchanged | check-engine, check-top |
| throughput | 4.0 pixels a cycle | 4.73 (top bench, workload run); model 4.77 | unchanged | st13 |
| 1440x3200 screenshot | about 2.2 ms | 1.84 ms (model's cycle estimate) | unchanged | model |
| engine cells | 25,000 placed (estimate); corrected plan 28,200 | 22,001 synthesized, 28,159 placed | 28,160 placed | s11, check-targets, check-eco |
| top cells | 16,000 placed (estimate); corrected plan 54,600 | 42,713 synthesized, 53,247 placed | 53,247 placed | st13, check-targets, check-eco |
| SRAM macros | 94 | 94 (6 x 15 + 4) | unchanged | |
| SLVT share | at most 28% | engine 3.2%, top 7.1%, block 4.1% of 222,201 cells | unchanged (one buffer added) | check-targets |
| cells the kit update bans | none | 0 at both levels | 0 at both levels | check-targets, check-eco |
| ECO change | at most 4% of instances | | engine 1 cell added (0.004%), top none | check-eco, se7 |
| engine utilization | 53% at RTL freeze | 52.7% at the floorplan; 59.8% in the final layout | unchanged | check-targets |
| channels between engines | at most 12 um | 11.72 um | unchanged | check-targets |
| outline | about 3:2; lock: engine 15,255 um2, top 130,134 um2 | die 442.58 x 294.03 um (130,133 um2, 1.51:1); engine 135.16 x 112.86 um (15,254 um2) | unchanged | s11, st13 |
| M7 reservation | one third of the tracks | 33.3% over every engine and across the die, 42 corridors, open in the top's abstract | unchanged | check-targets, handoff |
| pin sides | stream and write south, APB and scan west | all 610 ports on their sides | unchanged | check-targets |
| static IR drop | 2.5% per rail, 1.0% in an engine, 1.5% at the top; mesh fed at the modelled bump array | engine 0.65%; top: engines' points 0.74% VDD, 0.68% VSS, top's cells 0.42% and 0.39%; own check 0.99% and 1.01% | engine 0.68%; top: engines' points 0.75% and 0.69%, top's cells 0.43% and 0.39%; own check 0.99% and 1.02% | s11, st13, se7, ste7, ir-top-bumps, ir-top-eco |
| power at TT, workload | no target; macros at 1.6, 1.1 and 0.7 mW each | engine 31.76 mW (macros 20.07); top 218.97 mW (six engines 190.54, its four SRAMs 6.40) | engine 31.91 mW, top 220.14 mW | s11, st13, se7, ste7 |
| DRC, LVS | clean | clean at both levels | clean at both levels | s11, st13, se7, ste7 |
| timing under the update, before the ECO | a margin | with the update's RC and rules before repair, in the ECO run's own timing: engine +12.1 ps, top +20.2 ps setup at SS, +9.2 and +10.6 ps hold at FF; no endpoint fails | | doc, "Kit update: change report" |

The kit update's change report (doc, "Kit update: change report") gives the
ECO's tables by corner and mode; the integration notes (section "Hand-off
views") list the views of both levels, frozen and after the ECO.

## Repository

| folder | contents |
|---|---|
| doc/ | specification, interface, integration notes (with the hand-off views), design review, the kit update's change report |
| rtl/ | SystemVerilog, one module per file |
| model/ | C++ reference model and the generated distance tables |
| tb/ | top and engine testbenches, scan and reset benches, macro simulation models |
| tests/ | test-case generator, cases with the model's expected outputs, decode test |
| constraints/ | SDC by level and mode |
| flow/ | layout scripts, one for each stage; the kit update's ECO (flow/eco.tcl) and the hand-off views |
| scripts/ | floorplan, target, scan, reset and drop checks, the bump array's feed points, flat timing, the views' worst hold paths, cell breakdown, kit update, ECO change count and report, pictures |
| tools/ | the synthesis script, the layout tool's repair settings and everything that names the team's tools (tools/README.rst) |
| signoff/ | sign-off configurations (frozen and after the ECO), locked limits and the pending list |
| runs/ | runs table, run records and layout pictures |

## Building

The project needs the ASAP7 platform of OpenROAD-flow-scripts, the team's
synthesis, layout, simulation and equivalence tools (see tools/README.rst),
the `signoff` command, Verilator, OpenROAD, KLayout, g++ and Python 3 with
venv (the decode test installs Pillow into build/venv).

```
make ci                  # the test command (below)
make signoff             # both levels and their ECO built and signed off, with every own check (about 100 minutes)
make engine top          # both levels to GDS and the engine's views
make kit-update eco      # the kit update derived from the installed kit, and the ECO of both levels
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
make layout-digest       # SHA-256 of the final DEFs and of the GDS files without their time stamps
make cell-breakdown picture-floorplan-top picture-drop-top
tests/run_bench.sh top   # the top bench's runs by hand
```

`make ci` runs the sign-off of sources, benches and mutants at both levels,
rebuilds the model's expected outputs and decodes every case with a standard
WebP decoder, takes the engine through placement with the floorplan check and
proves the placed netlist equal to the RTL, runs the timing-view check, the
feed-point generator and the macro power views on written cases, one of each
of which it must fail (`make ci-scripts`), runs both benches with their bound
checkers (`make bench-checks`), and runs the early sign-off of the engine's
placed layout and the top's synthesized netlist. `build/` holds every result
and may be a link to a cache folder.

## Open items

Every open item stands in signoff/pending with its figure and cause:

* The top's ECO changed nothing, so sign-off's frozen check and the change
  goal cannot compare it with itself; `make check-eco` stands in (0 changes).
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
* Crosstalk is not analysed by sign-off, and the project only bounds it
  (`make coupling-timing` and `coupling-timing-data`, runs xc1 to xc4: with
  the coupling capacitances doubled at SS the flat worst setup reads
  -83.4 ps, -79.5 on data nets alone, and -146.6 after the ECO; with them
  left out at FF the worst hold reads -16.4 ps, on the stream's inputs; a
  bound with no timing windows, runs/coupling_timing.rst).
* The top's 1,511 hold buffers, 1,119 of them in the writer (`make
  cell-breakdown` on st10's layout, which st13 repeats), sit mostly on the
  engines' words into the writer's queues and come from timing the engines'
  port registers at zero skew to the spine's (runs/cell_breakdown.rst, on an
  earlier top).
* The top's timing models in the hand-off leave out the SDC's driving
  cells, so their worst FF hold reads -2.1 ps against +8.6 ps with the
  driver, on the path from `scan_in[24]` into the first flop of its chain
  (`make view-paths`; integration notes, section "Timing of the views").
