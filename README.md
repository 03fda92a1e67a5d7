# Kerman-WLE

Kerman-WLE is the WebP lossless encoder of the phone media processor. It takes
an ARGB image that upstream logic has already transformed, codes it with LZ77
backward references, a 128-entry colour cache and length-limited canonical
prefix codes, and writes a WebP lossless bitstream to memory through a 128-bit
AXI4 write port. Six identical engines each code one row band; the top level
feeds them from a 256-bit AXI4-Stream, merges their statistics, builds the
codes and the header, and merges their output. Software programs it over APB4.
The block is built on ASAP7 at 1.06 GHz (943 ps): six hardened engines on a
spine, 94 SRAM macros.

<img src="runs/pictures/kwle_engine_place.png" width="320" alt="engine after placement">

*The engine after placement (run engine-p1): the eight 256x64 SRAMs in facing
pairs, history above and buckets below, register files at the north (spine)
edge, where every pin lies.*

**Status: not signed off.** RTL, model and both testbenches pass; both levels
are synthesized and placed. Clock tree, routing, GDS and the whole sign-off
run are open. Figures below come from commit `HEAD` of the runs named.

## Targets and measured results

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 943 ps | engine placed: +42 ps worst slack (ideal clocks); top placed: -29.5 ps | engine-p1, top-p1 |
| hold at FF | met | not run yet | |
| throughput | 4.0 pixels a cycle | 4.73 (top bench, workload run); model 4.77 | bench, model |
| 1440x3200 screenshot | about 2.2 ms | 1.84 ms (model) | model |
| engine cells | 25,000 placed (22,000 synthesized) | 21,985 synthesized, 23,899 placed | engine-p1 |
| top cells (own logic) | 16,000 | 43,390 synthesized: **missed** | top-p1 |
| SRAM macros | 94 | 94 (6 x 15 + 4) | |
| SLVT share | at most 28% | engine 3.5%, top 2.9% | engine-p1, top-p1 |
| cells the kit update bans | none at freeze | 0 in both netlists | engine-p1, top-p1 |
| engine utilization | 53% at RTL freeze | 53% floorplan, 54.7% placed | engine-p1 |
| channels between engines | at most 12 um | 11.99 um | top-p1 |
| outline | about 3:2 | die 442.4 x 294.0 um (1.50), engine 135.1 x 112.9 um | top-p1 |
| static IR drop | 2.5% per rail | not run yet | |
| DRC, LVS | clean | not run yet | |
| ECO for the kit update | at most 4% changed | not started | |

## Repository

| folder | contents |
|---|---|
| doc/ | specification, interface, integration notes, design review |
| rtl/ | SystemVerilog, one module per file |
| model/ | C++ reference model and the generated distance tables |
| tb/ | top and engine testbenches, macro simulation models |
| tests/ | test-case generator, cases with the model's expected outputs, decode test |
| constraints/ | SDC by level and mode |
| flow/ | layout scripts, one for each stage |
| scripts/ | floorplan check, kit cell report, content stamps |
| tools/ | the synthesis script and everything that names the team's tools (see tools/README.rst) |
| signoff/ | sign-off configurations, locked limits and the pending list |
| runs/ | runs table, run records and layout pictures |

## Building

The project needs the ASAP7 platform of OpenROAD-flow-scripts, the team's
synthesis, layout, simulation and equivalence tools (tools/README.rst), the
`signoff` command, Verilator, KLayout, g++ and Python 3 with venv.

```
make ci              # the test command: sources and benches signed off, model and
                     # decode test, engine flow to placement with its checks,
                     # equivalence, early sign-off of both levels
make place-engine    # or any stage: synth, floorplan, scan, pdn, place, cts, route, final, gds
make place-top
tests/run_bench.sh top      # the top bench's runs by hand
```

`build/` holds every result and may be a link to a cache folder.

## Open items

Open items with their figures stand in signoff/pending.
