Sign-off of release 1.2: runs s18, rb2, rb3 and the hand-offs
=============================================================

Release 1.2 lays the engine, with its new front, and the top out again from
release 1.1's flow (runs/release_1_2.rst). This record gives its clean
sign-off, the rebuilds of releases 1.0.2 and 1.1 from the 1.2 checkout, and
the hand-off views of the three releases.

Run s18
-------

``make signoff SIGNOFF_RECORD=--record`` on a fresh clone of ``8884f6f``, its
build folder an empty directory, four threads. It built the kit update, both
levels of release 1.2 and their coupling stages, ran the sign-off command on
``kwle_engine_1_2`` and ``kwle_top_1_2``, and then the release's own steps.
Both levels' final DEFs equal those of the development build from which the
picture of the top was drawn (SHA-256 compared).

.. code-block:: text

   SIGNOFF PASS kwle_engine_1_2: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS kwle_top_1_2: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   goals, engine: setup_slack_ns 0.062726 (at least 0.0272), hold_slack_ns 0.011297 (at least 0.0098),
       bench_max_lost_worst 0.3024 (at most 0.40)
   goals, top: setup_slack_ns 0.048845 (at least 0.0396), hold_slack_ns 0.014634 (at least 0.0104),
       bench_min_class_worst_pass1 4.0 (at least 4.0)

The release's own steps:

.. code-block:: text

   pass  check-engine-1-2: floorplan fill 52.7% (3,948 of 7,497 um2; 53% within half a point), die 135.162 x 112.860 um kept
   pass  check-top-1-2, check-views-1-2, check-targets-1-2, check-sources-1-2, scan-sim-1-2
   pass  xcheck-1-2, xcheck-netlist-1-2, bench-checks-1-2, bench-classes-short
   pass  flat-timing-1-2: func SS setup +48.7 ps, FF hold +11.3 ps; shift SS +181.8 ps, FF +11.3 ps
   pass  input-budget-1-2: 53.4 ps at FF and 104.7 ps at SS at the engines' inputs, the engine takes 40 ps
   pass  ir-top-1-2: drop/VDD 1.316 %, drop/VSS 1.226 % (at most 1.5), fed at the modelled bump array
   FAIL  coupling-bound-1-2: 4 of 12 figures under their targets
         func every net -83.5 ps / -3,734.3 ps TNS (targets -69.8 / -1,278.3), data nets -80.7 / -3,417.8
         (-53.5 / -798.4): FAIL
         shift every net +39.0 ps, data nets +38.7 ps (no negative endpoint): pass
         hold at FF with coupling left out -3.8 ps (-14.0), data nets -7.8 ps (-16.0): pass

The functional bound's worst paths run inside the top, from ``u_codes.u_table``
into a code bank's address and from ``u_ingress`` into the engines' pixel
inputs. The coupling stage's first round took the model's worst from -126.5
to -85.2 ps; its second round gained nothing and was taken back (runs
release_1_2.rst, nl2 and cf2). No further attempt at this bound was made in
this release.

=======================================  ==================  ==================  ==================
figure                                   1.0.2 after ECO     1.1 (s16)           1.2 (s18)
=======================================  ==================  ==================  ==================
engine setup at SS / hold at FF (ps)     +27.2 / +9.8        +60.1 / +10.3       +62.7 / +11.3
top setup at SS / hold at FF (ps)        +39.6 / +10.4       +59.6 / +10.0       +48.8 / +14.6
flat setup at SS / hold at FF (ps)       +27.1 / +9.8        +57.7 / +10.0       +48.7 / +11.3
engine cells, area (um2), power (mW)     28,333, 4,384.7,    27,410, 4,314.7,    27,159, 4,245.3,
                                         31.950              31.947              31.575
top cells, area (um2), power (mW)        54,074, 8,191.8,    52,687, 8,095.7,    54,763, 8,152.2,
                                         220.639             221.289             218.368
top clock network at TT (mW)             6.63                7.40                6.77
engine clock / sequential / comb. (mW)   3.29 / 6.30 / 2.27  3.35 / 6.32 / 2.21  3.05 / 6.15 / 2.33
top macro power (mW)                     198.16              198.14              195.90
SLVT share, engine / top (cells)         4.1% / 10.0%        3.3% / 7.8%         7.6% / 4.4%
workload, pixels a cycle (top bench)     4.73                4.73                5.12
sign-off drop, engine / top              0.68% / 0.75%       0.54% / 0.75%       0.71% / 0.74%
=======================================  ==================  ==================  ==================

The top's power counts each engine six times with the engine's own run.
Release 1.2's engine takes 0.37 mW less than 1.1's on the workload (its
clock network 0.30 mW less), so the change's own cost at the top is about
-2.2 mW from the engines; the top's own clock network is 0.63 mW below 1.1's
and 0.14 mW above 1.0.2's. The top's macros read 2.2 mW less on the
workload's activity, which streams at 5.12 pixels a cycle against 4.73; we
did not read that difference further.

After s18, ``e8639a4`` added the top bench's check of each class frame's pass
one against the model's stream estimate. The sign-off command's bench and
mutants on ``kwle_top_1_2`` with it, run on the checkout with ``e8639a4``'s
bench (run mk1; the layouts do not read the bench):

.. code-block:: text

   PASS  lock, design, bench (16 of 16; the runs took 42 s in all, against the 40 s asked), mutants
   survivors: kwle_hash.sv:132 (fold bit), kwle_pack.sv:88 (reset term), kwle_writer.sv:423 (clear term)
   SIGNOFF PARTIAL kwle_top_1_2 (the checks run with --only)

The early-word request's mutant (``kwle_match.sv:147``, survivor 27 of s18)
is caught in the ``dr4`` run, on six-colour noise.

Rebuilds and hand-offs
----------------------

Run rb3: ``make rebuild-1-1`` from a fresh clone of ``be54310`` (the 1.2
checkout; no input of release 1.1's stages changed after it) into an empty
build folder. All eight of release 1.1's final DEF and GDS files, routed and
after the coupling stage, equal the digests recorded from run s16.

Run rb2: ``make rebuild-1-0-2`` from the same clone into another empty build
folder. All twelve of release 1.0.2's final DEF and GDS files (frozen, 1.0.1's
ECO, 1.0.2's coupling repair) equal the recorded digests.

Hand-offs: ``make RELEASE=1.1 handoff`` on rb3's build and ``make
RELEASE=1.0.2 handoff`` on rb2's built release 1.1's views and both of
release 1.0.2's (frozen and after the ECO), each with its manifest and view
check; ``make handoff`` built release 1.2's on the development build, whose
final layouts equal s18's.

Neither earlier release's sign-off was run again from the 1.2 checkout.
