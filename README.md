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

<img src="runs/pictures/kwle_top_routed.png" width="400" alt="routed top">

*The routed block (run t17): two rows of three engines on the spine, the M8
and M9 power mesh over them, stream and write ports on the south edge, APB
and scan on the west. runs/pictures/kwle_engine_routed.png shows an engine.*

**Status: not signed off.** The engine passes its whole sign-off (SIGNOFF
PASS, run s3). The top's whole sign-off gives SIGNOFF OPEN (run st5): 27
checks pass, and power and drop cannot run, a tool fault on the locked power
table that signoff/pending lists; the project's own drop check of the top
misses its share. The kit update's ECO has not started. RTL freeze is
commit `bcd2f13`; the layouts and figures below come from that RTL and the
runs named, whose rows stand in runs/runs.csv.

## Targets and measured results

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 943 ps | engine +30.9 ps, top +52.0 ps (sign-off); flat +22.0 ps | s3, st5, flat |
| hold, also at FF | met | engine +8.8 ps, top +9.2 ps (sign-off); flat +8.9 ps | s3, st5, flat |
| scan shift at 10 ns | met | top +164.4 ps setup flat; all 28 chains shift | flat, scan-sim |
| throughput | 4.0 pixels a cycle | 4.73 (top bench, workload run); model 4.77 | bench, model |
| 1440x3200 screenshot | about 2.2 ms | 1.84 ms (model's cycle estimate) | model |
| engine cells | 25,000 placed | 22,001 synthesized, 29,497 placed: **missed** | s3 |
| top cells (own logic) | 16,000 placed | 43,493 synthesized, 68,905 placed: **missed** | st5 |
| SRAM macros | 94 | 94 (6 x 15 + 4) | |
| SLVT share | at most 28% | engine 5.7%, top 7.9% | targets |
| cells the kit update bans | none | 0 at both levels | targets |
| engine utilization | 53% at RTL freeze | 52.7% at the floorplan | targets |
| channels between engines | at most 12 um | 11.72 um | targets |
| outline | about 3:2 | die 442.58 x 294.03 um (1.51:1); engine 135.16 x 112.86 um | t17 |
| M7 reservation | one third of the tracks | 33.3% over every engine and across the die | targets |
| pin sides | stream and write south, APB and scan west | all 602 ports on their sides | targets |
| static IR drop | 2.5% per rail, 1.0% in an engine | engine 0.91%; top 3.32% VDD, 2.61% VSS at default activity (own check): **missed** | s3, ir-top |
| DRC, LVS | clean | clean at both levels | s3, st5 |
| scan chains balanced within 10% | 28 chains | 564 to 3,477 flops: **missed** | check-top |
| ECO for the kit update | at most 4% changed | not started | |

## Repository

| folder | contents |
|---|---|
| doc/ | specification, interface, integration notes, design review |
| rtl/ | SystemVerilog, one module per file |
| model/ | C++ reference model and the generated distance tables |
| tb/ | top and engine testbenches, scan and reset benches, macro simulation models |
| tests/ | test-case generator, cases with the model's expected outputs, decode test |
| constraints/ | SDC by level and mode |
| flow/ | layout scripts, one for each stage |
| scripts/ | floorplan, target, scan and reset checks, flat timing, kit cell report |
| tools/ | the synthesis script and everything that names the team's tools (tools/README.rst) |
| signoff/ | sign-off configurations, locked limits and the pending list |
| runs/ | runs table, run records and layout pictures |

## Building

The project needs the ASAP7 platform of OpenROAD-flow-scripts, the team's
synthesis, layout, simulation and equivalence tools (see tools/README.rst),
the `signoff` command, Verilator, OpenROAD, KLayout, g++ and Python 3 with
venv (the decode test installs Pillow into build/venv).

```
make ci                  # the test command (below)
make engine              # the engine to GDS and its views
make top                 # the top to GDS
make scan-sim xcheck     # scan shift through every chain; no unknown control output after reset
make flat-timing check-targets
signoff run signoff/kwle_engine.toml
tests/run_bench.sh top   # the top bench's runs by hand
```

`make ci` runs the sign-off of sources, benches and mutants at both levels,
rebuilds the model's expected outputs and decodes every case with a standard
WebP decoder, takes the engine through placement with the floorplan check and
proves the placed netlist equal to the RTL, and runs the early sign-off of
the engine's placed layout and the top's synthesized netlist. `build/` holds
every result and may be a link to a cache folder.

## Open items

Every open item stands in signoff/pending with its figure and cause.
