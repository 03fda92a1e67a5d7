Release 1.0.1 sign-off from a clean checkout of a235914: runs s11, st13, se7 and ste7
=====================================================================================

The design's sign-off on a fresh clone of commit ``a235914`` with an empty
build folder, after the macro power fix (runs/macro_power.rst) and the bench
extensions for the mutants that survived release 1.0 (runs/mutants.rst):

.. code-block:: text

   make signoff SIGNOFF_RECORD=--record

It built both levels to GDS and views, derived the kit update, ran the ECO
of both levels, ran ``signoff run`` whole on the four configurations, and
then every own step; four threads throughout, with CI and other runs beside
it. The sign-off command was 1.6d. ``--record`` wrote the figures to
runs/signoff.csv, where only the power lines differ from release 1.0.

Verdicts
--------

.. code-block:: text

   pass  sign-off of kwle_engine: SIGNOFF PASS kwle_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   pass  sign-off of kwle_top: SIGNOFF PASS kwle_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   pass  sign-off of kwle_engine_eco: SIGNOFF PASS kwle_engine_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   FAIL  sign-off of kwle_top_eco: SIGNOFF OPEN kwle_top_eco (not signed off): 28 passed; open: frozen, goals; not applicable: antenna, rebuilt, faults, record
   pass  check-engine
   pass  check-top
   pass  check-views
   pass  check-targets
   pass  check-sources
   pass  scan-sim
   pass  xcheck
   pass  xcheck-netlist
   pass  flat-timing
   pass  ir-top-bumps
   pass  check-eco
   pass  flat-timing-eco
   pass  ir-top-eco
   pass  bench-checks
   pass  layout-digest

The top is signed off. The top after the ECO stays open on the two rows of
signoff/pending whose reason starts with 'tool:' (frozen and goals), with
the same messages as in release 1.0; ``make check-eco`` stands in and counts
0 cells added, removed, resized or moved at the top and one added in the
engine.

Figures
-------

=================  ======  ===========  ==========  ==========  ===================  ===================
configuration      run     setup (SS)   hold (FF)   power (TT)  drop, engines' pts   drop, own cells
=================  ======  ===========  ==========  ==========  ===================  ===================
engine             s11     +29.4 ps     +8.6 ps     31.76 mW                         0.651% / 0.652%
top                st13    +38.1 ps     +8.6 ps     218.97 mW   0.741% / 0.684%      0.425% / 0.385%
engine after ECO   se7     +24.0 ps     +9.8 ps     31.91 mW                         0.679% / 0.666%
top after ECO      ste7    +33.1 ps     +10.6 ps    220.14 mW   0.745% / 0.687%      0.427% / 0.387%
=================  ======  ===========  ==========  ==========  ===================  ===================

Drops are VDD / VSS against 1.0% in an engine and 1.5% at the top. Slack equals release 1.0's at every
level. The engine's power moved by 0.002 mW from run s10, since the bench's
changes shift the random credit delays of its workload run, and the top
takes each engine at its own run's figure (macros 196.99 mW: six engines at
31.756 mW and the four SRAMs at the specified 6.40 mW, with 0.05 mW of
output switching).

Mutant draws of this run: engine 28 of 30 and 19 of 20, top 28 of 30 and
19 of 20. Commit ``aa76f9f`` added ``lost_second_w8`` to the engine bench,
after which the engine's bench, coverage, mutant and gate-level checks ran
again (run e9, ``signoff run signoff/kwle_engine.toml --only
lock,design,bench,coverage,mutants,gatesim``): all PASS, mutants 29 of 30
and 19 of 20, lines 99.0% and branches 97.1%.

Layouts
-------

``make layout-digest`` in the same run gave the digests that the runs s10 to
ste6 and the clean build of ``5336ffb`` (runs s9 to ste5) also give: the
final DEFs byte for byte, and the GDS files without their time stamps.

.. code-block:: text

   bf627545dd850284cc59b9123a618e68462f2308e3c379842411a09a62bedbf9  build/kwle_engine/final/kwle_engine.def
   6a98196c577fceb87df7553941a19bcb9ab52e32a8b0fcae51cc736e027eeda6  build/kwle_engine/final/kwle_engine.gds  (GDS, 244 time stamps zeroed)
   4f797dd216dbf59221fce9a10f4d5676faca5b3225296b1e1da8e7a190ecfbaf  build/kwle_top/final/kwle_top.def
   e7df54fb51cc3c484ff79bc616901e3156e06da22c604df2e0d3dbaf3feaddeb  build/kwle_top/final/kwle_top.gds  (GDS, 296 time stamps zeroed)
   2f7dfda85170fe579aa1de654a370a4bfc0599e8954f148c2d79b69498763303  build/eco/kwle_engine/final/kwle_engine.def
   60f3aa6f52cd9a6a4a697498092daad97f77970e628b3c6e635584ebeaceb306  build/eco/kwle_engine/final/kwle_engine.gds  (GDS, 244 time stamps zeroed)
   4f797dd216dbf59221fce9a10f4d5676faca5b3225296b1e1da8e7a190ecfbaf  build/eco/kwle_top/final/kwle_top.def
   1082b19383b4f89fc83957cae328389d3fe8ea13ed0e737633997675889057fa  build/eco/kwle_top/final/kwle_top.gds  (GDS, 296 time stamps zeroed)

Not run
-------

``signoff run --release`` was not repeated for 1.0.1. The hand-off views
(``make handoff``) were not rebuilt; the layouts and their extraction did
not change, so 1.0's views stand.
