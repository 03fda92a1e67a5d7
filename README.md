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

<img src="runs/pictures/kwle_top_1_2.png" width="600" alt="top of release 1.2">

*The top of release 1.2 after its coupling stage (run s20's layout): two
rows of three engines on the spine, the top's four SRAMs at the spine's
ends, the spine's cells coloured by unit and the 444 clock buffers as dots,
the M7 corridors as blue bands; supply layers are not drawn (`make
picture-1-2`).*

## Status: release 1.2, and releases 1.0.3 and 1.1.1

**Release 1.2 changes the engine's front to cut its stalls, mends four faults
of the top, lays both levels out again and signs both off: SIGNOFF PASS at
both levels, with the release's goals.** The figures come from commit
`c8d0faa`: one `make signoff` from a clean checkout of it, on an empty build
folder with `SIGNOFF_RECORD=--record` (run s20, runs/release_1_2_mends.rst),
which builds and signs off release 1.2 and runs its own checks (14 steps after the two sign-offs, all of which pass):

| configuration | verdict | run |
|---|---|---|
| engine, release 1.2 (`kwle_engine_1_2`) | SIGNOFF PASS (28 checks, goals included) | s20 |
| top, release 1.2 (`kwle_top_1_2`) | SIGNOFF PASS (29 checks, goals included) | s20 |

Release 1.2 as it stands (runs/release_1_2_mends.rst):

* Release 1.2's writer and register file (rtl/release_1_2) mend four faults
  of the top that releases 1.0.2 and 1.1 keep and releases 1.0.3 and 1.1.1
  mend by ECO (below): the word shared by the header and band 0 behind eight
  outstanding header bursts, `STATUS` and the results after `presetn`
  alone, `ABORT` while the core is in reset, and engine credits after an
  `ABORT` with a slow write port. The top bench has a test of each, which
  fails on the unmended RTL (run tf1).
* The top is laid out from the mended RTL with its own coupling net lists.
  Its coupling stage also routes its worst listed nets again at double
  spacing and gives registers at ports that the queues' branch clocks
  early a clock buffer of their own, so the coupling bound meets all 12 of
  its figures (functional -48.0 ps against -69.8 ps) and the clocks check
  passes.
* Over 1,001 or 201 images of each content class on the model (runs csw1
  to csw3, runs/class_sweep.rst), release 1.2 misses the throughput budget
  in three-colour noise and on short frames (open items).
* `make ci` takes release 1.2's engine through placement and equivalence,
  signs off its placed engine and synthesized top early, runs its benches
  with their bound checkers, and measures its coverage (below).

What release 1.2 changed in the engine and the flow:

* The content-class bench (run bc1 on release 1.1, runs/bench_classes_1_1.rst)
  showed 10 of 32 classes over the budget, all by history stalls. The model
  was made to follow the RTL's bucket and history schedule cycle for cycle
  (equal on 756 of 756 bands) and compared front mechanisms (runs mc1 to
  mc3, runs/model_mechanisms.rst).
* Release 1.2's engine (rtl/release_1_2, the model's schedule `1.2`): at most
  two far candidates a pixel, lowest entry first, all four while the
  longest run six pixels back is 5 to 11; no bucket access inside a run of
  64 or more; one early first word; candidates' words served before
  prefetches (specification, "Comparators and runs", "Hash and buckets",
  "History"). The history fold and a second early word were left out, since
  they did not fit the engine's outline (run mc3). Every class case of the
  bench is within budget (worst band 0.302, slowest frame 4.17 pixels a
  cycle, run bc2). The workload's coded size grows 0.18%; the workload
  streams 5.12 pixels a cycle (4.73).
* Each release synthesizes its own RTL list and is judged against its own
  expected outputs (tests/cases for 1.1, tests/cases_1_2 for 1.2); releases
  1.0.2 and 1.1 rebuild byte for byte from this checkout (run rb4: 12 and 8
  final DEF and GDS files equal to the recorded digests).
* The engine keeps 1.1's outline, filled to 52.7% at the floorplan; four
  duplicated registers were shared to make room.
* The top's clock plan takes the writer's queues off the clock before the
  tree is built; the top aims its hold at 15 ps, the engine its hold at 13
  ps in its coupling stage, and the top's coupling stage pads the scan
  inputs' hold and sizes the reset's shift-bound paths alone
  (runs/top_closure_1_2.rst, runs/release_1_2.rst).

CI (`.ci/run` from a fresh clone with an empty HOME) passed on `fbd5e4e`
in 2,418 s (run ci19), on `c8d0faa`, which holds every source of the
release, in 2,001 s (run ci20, beside run s20), and on `1cc93f9` alone in
1,741 s (run ci21). With the mended top of releases 1.0.3 and 1.1.1 in
`make ci`, CI passed from a fresh clone of `d1ae691` in 2,369 s (run ci22,
beside two hand-off builds); later commits change records and documents
only.

### Releases 1.0.3 and 1.1.1

**Releases 1.0.3 and 1.1.1 are releases 1.0.2 and 1.1 with the four faults
of the top's writer and register file mended by a logic ECO on each signed-off
top. Both levels of each give SIGNOFF PASS; the coupling bound is missed
(open items).** The figures come from clean `make signoff` runs with
`SIGNOFF_RECORD=--record`: run s21 of commit `551821d` (`RELEASE=1.1.1`) and
run s22 of commit `0917fca` (`RELEASE=1.0.3`), whose layouts the final
commit's flow rebuilds byte for byte (runs/mends_1_0_3_1_1_1.rst):

| configuration | verdict | run |
|---|---|---|
| engine, release 1.1 (`kwle_engine_1_1`) | SIGNOFF PASS (28 checks, goals included) | s21 |
| top, release 1.1.1 (`kwle_top_1_1_1`) | SIGNOFF PASS (30 checks, [frozen] and change goal included) | s21 |
| engine, release 1.0.2 after its ECO (`kwle_engine_eco`) | SIGNOFF PASS (29 checks) | s22 |
| top, release 1.0.3 (`kwle_top_1_0_3`) | SIGNOFF PASS (30 checks, [frozen] and change goal included) | s22 |

* The mends are release 1.2's, kept as `eco/top_mends.patch`, which make
  applies to copies of `rtl/kwle_writer.sv` and `rtl/kwle_regs.sv` in
  `build/mends/rtl`; the frozen RTL, every earlier stage and release 1.2
  stay as they are, and releases 1.0.2 and 1.1 still rebuild byte for byte.
  The mended top's design file, `designs/kwle_top_mends.json`, runs the four
  tests of the faults, which fail 20 of 20 seeds each on the RTL of releases
  1.0.2 and 1.1 and pass 20 of 20 on the patched RTL (run tf2).
* The ECO (`make mends-1-0-3`, `make mends-1-1-1`) synthesizes the patched
  top, writes edits that copy the changed registers' cones into the start's
  routed netlist, checks each patch against the new netlist with the
  equivalence tool until it is proved equal (`scripts/logic_eco.py`), and
  places, routes and repairs the new cells on a copy of the start database
  with every start cell where it stands (`flow/mends.tcl`). Three new
  registers join scan chain 27. Changes: 1,358 at 1.0.3 (775 added, 583
  taken out, 2.51% of 54,074) and 1,422 at 1.1.1 (878 added, 544 taken out,
  2.70% of 52,687), against goals of 4%.
* `make RELEASE=1.0.3 handoff` and `make RELEASE=1.1.1 handoff` build their
  views; releases 1.0.2 and 1.1 remain buildable as the starts of the ECOs.
* Each `make signoff` runs the release's own steps after the two sign-offs:
  11 of 12 pass in s21 and 12 of 13 in s22 (the [frozen] except list,
  targets, scan shift through every chain, unknown outputs, flat timing, own
  drop, benches with their checkers, layout digests); the coupling bound
  fails in both (open items).

| target | 1.0.2 after the ECO | 1.0.3 | 1.1 | 1.1.1 | run |
|---|---|---|---|---|---|
| locked limits and goals | PASS | PASS | engine PASS, top FAIL on goals | PASS | s21, s22 |
| worst setup at SS, top / flat | +39.6 / +27.1 ps | +38.0 / +27.1 | +59.6 / +57.7 | +58.0 / +57.7 | s21, s22 |
| sign-off hold at FF, top / flat | +10.4 / +9.8 ps | +10.1 / +9.8 | +10.0 / +10.0 | +10.0 / +10.0 | s21, s22 |
| coupling bound, func, every net | target -83.4 / -2,803.3; -69.8, -1,278.3 | -104.6, -5,493.4 (missed) | target -69.8 / -1,278.3; -27.0, -518.6 | -131.9, -1,398.0 (missed) | s21, s22 |
| coupling bound, shift | target -47.1; +43.6 | -119.9 (missed) | target 0.0; -19.9 (missed) | -130.8 (missed) | s21, s22 |
| hold bound at FF, coupling left out | target -14.5; -14.0 | -13.7 | target -14.0; -6.1 | -6.2 | s21, s22 |
| changes against the start | at most 4% | 1,358 (2.51%) | | 1,422 (2.70%) | s21, s22 |
| top cells, area, power at TT | 54,074, 8,191.8 um2, 220.64 mW | 54,266, 8,210.1, 220.67 | 52,687, 8,095.7, 221.29 | 53,021, 8,123.1, 221.31 | s21, s22 |
| own static drop, VDD / VSS | 0.99% / 1.01% | 0.99% / 1.02% | 1.08% / 1.20% | 1.08% / 1.20% | s21, s22 |

Releases 1.1's and 1.0.2's own figures are in runs/signoff_1_1.rst and
runs/signoff_1_0_2.rst.

## Targets and measured results

Release 1.2 against releases 1.1 and 1.0.2 after its ECO. A "missed" target
is listed under open items with its cause. The class figures give the one
case of each class on the benches (runs bc1, bc2, s20) and the worst over
1,001 or 201 images of each class on the model (runs csw1 to csw3).

| target | specification or plan | 1.0.2 after the ECO | 1.1 | 1.2 | run |
|---|---|---|---|---|---|
| worst band, every content class | at most 0.40 lost cycles a pixel | not measured | cases 0.865; over the classes 0.894 (missed) | cases 0.302; over the classes 0.437, three-colour noise (missed) | bc1, bc2, csw1, csw3 |
| every class's frame, pass one / pass two | at least 4.0 pixels a cycle | not measured | cases 2.94; over the classes 2.894 (missed) | cases 4.17 full, 4.00 short; over the classes 3.790 full, 3.638 short (missed) | bc1, bc2, s20, csw1 to csw3 |
| workload | 4.0, no lower than 4.73 | 4.73 | 4.73 | 5.12 | s20 |
| workload's coded size | at most +0.5% against 1.1 | | | +0.18% | bc2 |
| locked limits and goals, both levels | SIGNOFF PASS | PASS | engine PASS, top FAIL on goals | PASS, PASS | s20 |
| worst setup at SS | no worse than 1.0.2 | engine +27.2, top +39.6, flat +27.1 ps | +60.1, +59.6, +57.7 | +62.7, +56.5, +56.2 | s20 |
| sign-off hold at FF | no worse than 1.0.2 | engine +9.8, top +10.4, flat +9.8 ps | +10.3, +10.0, +10.0 | +12.6, +14.6, +12.6 | s20 |
| coupling bound, func, every net | -69.8 ps, -1,278.3 ps TNS | -69.8, -1,278.3 | -27.0, -518.6 | -48.0, -790.2 | s20 |
| coupling bound, func, data nets | -53.5 ps, -798.4 ps | -53.5, -798.4 | -28.0, -267.1 | -41.9, -732.6 | s20 |
| coupling bound, shift | no negative endpoint | +43.6 ps | -19.9 ps | +19.7 ps | s20 |
| hold bound at FF, coupling left out | -14.0 ps every net, -16.0 ps data nets | -14.0, -16.0 | -6.1, -9.8 | -5.6, -10.5 | s20 |
| top clock network at TT | at most 6.63 mW | 6.63 | 7.40 | 6.69 (missed) | s20 |
| engine utilization in 1.1's outline | 53% within 0.5 | | 52.7% | 52.7% (3,948 of 7,497 um2) | s20 |
| engine cells, area, power at TT | stated | 28,333, 4,384.7 um2, 31.950 mW | 27,410, 4,314.7, 31.947 | 27,179, 4,247.5, 31.577 | s20 |
| top cells, area, power at TT | stated (each engine six times) | 54,074, 8,191.8 um2, 220.64 mW | 52,687, 8,095.7, 221.29 | 54,524, 8,199.8, 218.41 | s20 |
| SLVT share at the top | at most 10.0% | 10.0% | 7.8% | 7.0% (engine 7.6%) | s20 (check-targets-1-2) |
| scan chains within 10% | every clk chain | 3.9% | 3.9% | 7.2% (31 clk chains of 1,384 to 1,491 flops) | s20 (check-top-1-2) |
| static IR drop | 1.0% engine, 1.5% top | 0.68%, 0.75% | 0.54%, 0.75% | 0.71%, 0.74%; own check 1.12% / 1.14% | s20 |
| DRC, LVS | clean | clean | clean | clean at both levels | s20 |
| SRAM macros, outline, channels, pin sides, M7 corridors | as the plan | as frozen | unchanged | unchanged | s20 (check-targets-1-2) |

Power by class at TT on the workload, engine / top (mW): release 1.1 clock
3.35 / 7.40, sequential 6.32 / 13.87, combinational 2.21 / 1.89, macro
20.07 / 198.14; release 1.2 clock 3.05 / 6.69, sequential 6.15 / 13.93,
combinational 2.33 / 1.88, macro 20.05 / 195.91 (run s20). Release 1.2's
engine takes 0.37 mW less than 1.1's, about 2.2 mW at the top.

The integration notes (section "Hand-off views") list the views of each
release; `make handoff` builds release 1.2's into `build/handoff_1_2`.

## Repository

| folder | contents |
|---|---|
| doc/ | specification, interface, integration notes (with the hand-off views), design review, the kit update's change report |
| rtl/ | SystemVerilog, one module per file; release 1.2's changed engine units in rtl/release_1_2, in place of their namesakes in its RTL list |
| eco/ | the mends of the top's writer and register file as a patch of rtl/, which releases 1.0.3 and 1.1.1 apply to copies |
| model/ | C++ reference model and the generated distance tables |
| tb/ | top and engine testbenches, scan and reset benches, macro simulation models |
| tests/ | test-case and content-class generators, cases with release 1.1's expected outputs (tests/cases) and release 1.2's (tests/cases_1_2), decode test, the class bench's make targets |
| constraints/ | SDC by level and mode; releases 1.1's and 1.2's own in constraints/release_1_1 and release_1_2 (with the top's layout aims) |
| flow/ | layout scripts, one for each stage; the kit update's ECO (flow/eco.tcl), the coupling repair (flow/coupling.tcl, with its net lists in flow/coupling_nets) and the hand-off views; releases 1.1's and 1.2's settings, clock plans and coupling net lists in flow/release_1_1 and release_1_2 (1.2's reset bound step among them) |
| scripts/ | floorplan, target, scan, reset and drop checks, the bump array's feed points, flat timing and the engine input budget, the coupling bound, its diagnosis and model fit, the views' worst hold paths, cell breakdown by class and driver, clock power by group, kit update, ECO change count and report, pictures |
| tools/ | the synthesis script, the layout tool's repair settings and its own commands as procedures, the list of the tools' own words, and everything else that names the team's tools (tools/README.rst) |
| signoff/ | sign-off configurations (release 1.2: `*_1_2.toml`, with its design files in designs/ and the top's design.json for earlier releases; releases 1.0.3 and 1.1.1: `kwle_top_1_0_3.toml`, `kwle_top_1_1_1.toml` with designs/kwle_top_mends.json; release 1.1: `*_1_1.toml`; release 1.0.2 frozen and after the ECO), locked limits and the pending list |
| runs/ | runs table, run records and layout pictures |

## Building

The project needs the ASAP7 platform of OpenROAD-flow-scripts, the team's
synthesis, layout, simulation and equivalence tools (see tools/README.rst),
the `signoff` command, Verilator, OpenROAD, KLayout, g++ and Python 3 with
venv (the decode test installs Pillow into build/venv).

```
make ci                  # the test command (below)
make signoff             # release 1.2 built and signed off at both levels, with its own checks (about 50 minutes here, run s20)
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
make mends-1-0-3 mends-1-1-1   # releases 1.0.3 and 1.1.1: the patched top synthesized, the logic ECO on 1.0.2's and 1.1's top
make RELEASE=1.1.1 signoff     # (or 1.0.3) that release's engine and mended top signed off, with its own checks (about 64 minutes, run s21)
make check-mends-1-0-3 mends-pictures   # the committed [frozen] except list against the stage's, and pictures of the changed cells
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
make bench-checks        # every run of both benches with the checkers bound into the units (bench-checks-1-2: release 1.2's)
make macro-power-views   # the kit macros' views without power groups, for sign-off's power and drop
make portability         # the tools' own words stand only in tools/ (files, commit messages), and the
                         # layout scripts give OpenROAD's commands its own options only (runs/portability_audit.rst)
make layout-digest       # SHA-256 of release 1.0.2's final DEFs and GDS files (frozen, 1.0.1 ECO, 1.0.2), compared with runs/layout_digests.txt
make cell-breakdown picture-floorplan-top picture-drop-top
tests/run_bench.sh top   # the top bench's runs by hand
tests/class_sweep.py --model M --schedule 1.2 --size 248x48 --classes noise --count 1000   # a class sweep (runs/class_sweep.rst)
```

`make ci` runs the sign-off of sources, benches and mutants at both levels,
for release 1.0.2's RTL (the top's mutants on the mended top of releases
1.0.3 and 1.1.1, whose sources and bench it also signs off) and for release
1.2's, with coverage on release 1.2's; rebuilds both releases' expected outputs and decodes every case with a
standard WebP decoder; takes the engine of release 1.0.2 and that of release
1.2 through placement with the floorplan check and proves each placed netlist
equal to its RTL; runs the timing-view check, the feed-point generator, the
macro power views, the bound's rules, its comparison, the layout digests and
the portability check on written cases, one of each of which it must fail,
and the portability check on the checkout and its commit messages (`make
ci-scripts`); runs both benches of both releases with their bound checkers
(`make bench-checks`, `make bench-checks-1-2`, and the mended top's
`make bench-checks-mends`); and runs the early sign-off of
each release's placed engine and synthesized top. Release 1.2's top is
synthesized against its engine's timing view, so CI lays that engine out to
its views first. `build/` holds every result and may be a link to a cache
folder.

## Open items

Release 1.2 signs off at both levels, and its configurations have no open
item. signoff/pending keeps release 1.1's row (`kwle_top_1_1:goals`: hold
+10.0 ps against +10.4 ps and power 221.29 mW against 220.64 mW), since
that configuration still judges release 1.1's layout; the worst band's row
left the list with run bc2, whose class cases are all within budget.

Releases 1.0.3 and 1.1.1 sign off at both levels; signoff/pending lists
their coupling bounds, the one own check that each misses:

* Release 1.0.3 (run s22): functional worst -104.6 ps and -5,493.4 ps TNS
  against the frozen design's -83.4 and -2,803.3 ps, shift -119.9 ps
  against -47.1 ps; hold with coupling left out is met. Release 1.1.1 (run
  s21): functional -131.9 ps and -1,398.0 ps against release 1.0.2's -69.8
  and -1,278.3 ps, shift -130.8 ps against 0.0 (release 1.1 read -19.9).
  The logic ECO rerouted about 2,000 nets of the spine, and its new logic
  was repaired under the update's rules alone; the worst path of 1.1.1 is
  the ECO's own (into `u_writer.bits_credit[0]` through its new gate and two
  small buffers on a long wire), that of 1.0.3 a start path
  (`u_ingress.skid_valid` into `pix_data_q`). One attempt, a repair of the
  new logic under the bound's model (run mr7), cost 1.0.3 its setup margin
  (-5.1 ps) and moved a start cell at 1.1.1, and was dropped.

Release 1.2's targets that are missed and are not sign-off checks, each with
its best figure and what limits it:

* Throughput over whole content classes (model, runs csw2 and csw3; the
  specification's throughput table). The worst band of three-colour noise
  loses up to 0.437 cycles a pixel against 0.40 (4 of 1,001 full frames,
  mostly bucket stalls), and noise of 3 to 5 colours streams as little as
  3.790 pixels a cycle on full frames (13 of 3,003 frames under 4.0). The
  248 x 48 frames, whose bands carry each engine's start-up over 1,984
  pixels only, stream under 4.0 in every noise class from 3 to 16 colours,
  3.638 at worst and 3.893 in eight-colour noise, against the 4.0 that the
  sign-off goal reads on the one case of each short class (exactly 4.0 in
  eight-colour noise). The figures are the model's, which the top bench
  holds the RTL to within 17 cycles below and 2 above on a frame's span;
  the worst images were not streamed on the RTL. Release 1.1 misses more
  widely: 0.894 and 2.894.
* The top's clock network at TT: 6.69 mW against 6.63 mW (7.40 in 1.1).
  Taking the queues off the clock before the tree is built and lighter
  queue leaves took it from 7.40 down; every cheaper tree tried (no
  BUFx16f, larger clusters, smaller queue leaves: runs tc3, tc4, tc7, tc9)
  moved the engines' clock pins 10 to 18 ps later and was dropped
  (runs/top_closure_1_2.rst).

Known weaknesses, not pending rows:

* The logic ECO's generator finds changed registers by simulation and then
  by the equivalence tool's check of each patch against the netlist of the
  patched RTL, round by round; it stops only on a proof. It places each new
  cell at the mean of its neighbours, so that a new cone between distant
  units is long (the writer's credit path above). The mended top's design
  file names the patched copies in `build/mends/rtl`, so its sign-off reads
  them from the build folder `build` only.
* Sign-off's top bench on the mended design file takes 51 s in sign-off
  (16 items pass), where the design file asks for 40 s.

* The class bench's lost cycles at the engine's ports are exact against the
  model only for the lost-cycle cases; a class band may end one cycle early
  (its end marker leaves the symbol queue sooner), so the bench accepts the
  model's figure or one below. The stall counter bound into the engine
  (`make bench-checks-1-2`, `make bench-classes`) equals the model on every
  band. The top bench holds each class frame's pass one within 17 cycles
  below and 2 above the model's stream estimate, a window read, not derived;
  it is what kills the mutant of the early-word request (run mk1).
* Sign-off's top bench of release 1.2 ran within the 40 s the command asks
  for in run s20 (37.9 s alone, without the bound checkers); the short
  class form was cut to three classes for it.
  Sign-off takes at most twelve runs a bench, so the four tests of the
  mended faults each run after one of the existing runs (`+then`).
* The bench's class figures come from one image a class, and the class
  sweep's are the model's worst over many images, not bounds; the
  workload's coded size (+0.18%) rests on one workload image.
* The test of stale results after `presetn` held over `PASS1_DONE` (part d
  of `apb_reset_status`) failed in none of 48 attempts on the unmended RTL;
  the stale values came only from a `presetn` that ended during the code
  build. `abort_slow_port` sees the credits left too high after `ABORT` only
  through the packer's assertion, so gate-level runs, which have no
  assertions, would not catch that fault. The simulator named in tools/
  ends a run with a failed assertion with exit status 1 but still prints
  `BENCH PASS`, so a harness on it must read the exit status.
* After `presetn`, a read of `STATUS` or a result and a start wait for the
  core's first status message; the bench measured the first access after
  `presetn` at 7 access cycles in 300 of 300 samples, the same as an `ID`
  read, and did not derive the bound.
* The coupling stage's port step finds registers at ports by tracing logic
  from every port but the clocks and test controls; its set (2,734 registers,
  the core reset among them) is wider than sign-off's (629), so its mean lies
  about 20 ps later than sign-off's, which makes it the stricter of the two.
* Release 1.2's engine keeps 1.1's outline by fixing its core in the
  floorplan; its placed fill reads 58.2% against the check's informative
  50 to 57% (59.1% in 1.1).
* Mutants that survive (runs/mutants.rst): in the engine's draw, the hash
  unit's `d_valid` term, which can change only flags of an empty stage (the
  argument and its bound checks), and its `l_hashed` advance, which only
  adds stalls and which the top bench's beat times catch in a scratch copy,
  but not the engine bench. In the top's draw, the bucket-index fold bit,
  the packer's reset term and the writer's clear term, each with its
  written argument and bound claim. Release 1.2's draws give the same
  survivors in its files (the hash unit's `d_valid` term at the engine; the
  fold bit, the packer's and the writer's terms at the top); the top's
  survivor in the changed match unit (the early-word request of way 0) is
  killed by the top bench's stream check (run mk1), after run s18. The claims and the engine's stall
  checkers run only in `make bench-checks`, since sign-off's design check
  refuses a bench that binds into the design; the engine's lost-cycle
  latency (278 cycles) and the top's beat-time offset were measured, not
  derived.
* Sign-off's drop puts each engine's current at the centre of each of its
  M6 pins. With the specified macro power it passes with margin (0.75% on
  release 1.1's top), and the project's own check with the current spread
  along the pins reads 1.12% and 1.14% on release 1.2's top in run s20, 1.08% and 1.20%
  on 1.1's, 0.99% and 1.01% on 1.0.2's. The macros' power is the specification's assumption, so power and
  drop are estimates.
* Crosstalk is not analysed by sign-off, and the project only bounds it,
  with every coupling doubled at once and no timing windows (`make
  coupling-bound-1-1`, runs/coupling_timing.rst). Release 1.1 meets 1.0.2's
  functional and hold figures with room, but the bound moved by tens of ps
  between layouts that sign-off's timing finds alike (-54.4 ps on ta1,
  -101.0 ps on ta4 before the coupling stage), so the figures rest on the
  coupling stage of this one layout. Release 1.2's top read -242.5 ps before
  its coupling stage and -48.0 ps after it, where its previous layout had
  ended at -83.5 ps; its margin rests on two routes spaced by the stage.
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
* The hold buffers of release 1.2 were not classed by driver (the cell
  breakdown was not run on its layouts).
* Release 1.1's shift-path hold buffers at the top rose from 119 to 300
  (chains stitched across the queues' new leaves), and the stream's 25 ps
  padding put 422 hold buffers into `u_ingress` (203 in 1.0.2).
* Release 1.0.2's records (runs/coupling_repair.rst and others) describe
  its ECO; that release and release 1.1 still rebuild byte for byte from
  the 1.2 checkout (runs rb2, rb3), but neither sign-off was run again from
  it.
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
  views"). Releases 1.1's and 1.2's views were not read that way.
