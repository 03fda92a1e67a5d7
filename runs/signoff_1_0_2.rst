Release 1.0.2: clean sign-off with the coupling repair (runs s12, st14, se8, ste8)
==================================================================================

``make signoff SIGNOFF_RECORD=--record`` ran from a fresh clone of commit
``2797151`` on an empty build folder, four threads throughout, from
08:45 to 10:45. It built both levels, the kit update's ECO and the coupling
repair (release 1.0.2, the default of ``RELEASE``), signed off all four
configurations and ran every own step.

Verdicts
--------

=====  =====================  ==================================  ==================================
run    configuration          verdict                             figures
=====  =====================  ==================================  ==================================
s12    engine, frozen         SIGNOFF PASS (28 checks)            setup +29.4 ps, hold +8.6 ps;
                                                                  31.76 mW; drop 0.652%
st14   top, frozen            SIGNOFF PASS (29 checks)            setup +38.1 ps, hold +8.6 ps;
                                                                  218.97 mW; drop 0.741%
se8    engine after the ECO   SIGNOFF PASS (29 checks)            setup +27.2 ps, hold +9.8 ps;
                                                                  31.95 mW; drop 0.679%; 422 changes
ste8   top after the ECO      SIGNOFF PASS (30 checks)            setup +39.6 ps, hold +10.4 ps;
                                                                  220.64 mW; drop 0.746% and 0.688%;
                                                                  1,872 changes
=====  =====================  ==================================  ==================================

Setup is the worst of both modes at SS, hold of both modes at FF, power at
TT with sign-off's workload, drop on the worse rail (the top's at the
engines' points). The top after the ECO is signed off for the first time:
its layout now differs from the frozen one, so sign-off's frozen check
(5 items: no start cell moved or removed, ports, pins, pin order and
outline kept) and its change goal (1,872 of at most 2,129) judge it and
pass. Its two rows left the pending list before the run. The engine's
goal reads 422 of at most 1,126.

Against the release's targets: setup after the ECO +27.2 ps at the engine
and +39.6 ps at the top, against 1.0.1's +24.0 and +33.1 ps; flat +27.1 ps
against +22.9 ps; hold +9.8 ps (engine), +10.4 ps (top) and +9.8 ps (flat)
against the frozen design's +8.6 ps.

Own steps
---------

Every step passed except ``layout-digest``:

- ``check-eco``: no banned cell; engine 174 added and 248 resized (1.50%),
  top 827 added and 1,045 resized (3.52%), none removed or moved.
- ``flat-timing-eco``: +27.1 ps setup at SS, +9.8 ps hold at FF, shift
  +185.4 and +9.8 ps.
- ``coupling-bound``: all 12 figures at or above their targets
  (runs/coupling_timing.rst, section "Release 1.0.2").
- ``ir-top-eco``: 0.99% and 1.01%; ``check-sources`` passed.
- ``layout-digest`` failed: under release 1.0.2, ``make eco`` built the kit
  update ECO's DEFs but not its GDS files, so the two 1.0.1 ECO GDS files
  were missing. Every DEF and GDS that was there equalled its recorded
  digest.

The step's slip and another were mended at commits ``d44b917`` and
``66f648a``, which change the Makefile only: ``make eco`` now builds the
kit update ECO's GDS files too, and ``ir-top-eco`` and ``check-sources``
read the release's top after the ECO (in the run they read the kit update
ECO's top, which is the frozen layout, with the 1.0.2 engine's power). On
the same build, after a pull to ``66f648a``:

.. code-block:: text

   make eco             # streamed the two GDS files; nothing else was redone
   make layout-digest   # 8 of 8 equal release 1.0.1's digests, rc 0
   make check-sources   # the points of the frozen top and of the 1.0.2 top equal the committed ones
   make ir-top-eco      # 1.0.2 top: drop/VDD 0.991%, drop/VSS 1.014% (at most 1.5%), rc 0

A second clean ``make signoff`` of ``66f648a`` was started to show the
step pass in one run (run s13, below).

Release 1.0.1's ECO, rebuilt from the 1.0.2 checkout
----------------------------------------------------

Run eb1: ``make RELEASE=1.0.1 ECO_DIR=build/eco101 eco`` from the
development checkout at ``d8b45ee`` (whose flow and Makefile equal
``66f648a``'s for these steps), into a folder of its own, on frozen
layouts equal to release 1.0.1's. The engine's ECO again added one hold
buffer and the top's changed nothing; the four final files equal the
digests of runs/signoff_1_0_1.rst:

.. code-block:: text

   pass  eco101/kwle_engine/final/kwle_engine.def equals the recorded digest
   pass  eco101/kwle_engine/final/kwle_engine.gds equals the recorded digest
   pass  eco101/kwle_top/final/kwle_top.def equals the recorded digest
   pass  eco101/kwle_top/final/kwle_top.gds equals the recorded digest

Run s12's build does the same on the way to 1.0.2, in ``build/eco``: after
the pull its ``make layout-digest`` compares the frozen and the 1.0.1 ECO
layouts with runs/layout_digests.txt and all eight are equal.

Digests of the 1.0.2 layouts
----------------------------

``make layout-digest`` of run s12 (GDS without the writer's time stamps):

.. code-block:: text

   6210261bee52db2572e2d397b13f04640ea8400ef1f7481f0062b30ec2e27edb  build/eco/kwle_engine/coupling/final/kwle_engine.def
   009509f2f570d47c32438b75d04cad04c0ad1ac2808af1b42701e99171577662  build/eco/kwle_engine/coupling/final/kwle_engine.gds
   4e9bf726edab92a0440a021903788457dc3e272b788668ed7456a03c493a0327  build/eco/kwle_top/coupling/final/kwle_top.def
   fad98fc5d548e005211eafbc19d8f3c2527dee85618e7304bb019325a9e488e6  build/eco/kwle_top/coupling/final/kwle_top.gds

The development build of run cr7 gave the same DEFs byte for byte.

Net lists and hand-off
----------------------

``make coupling-nets`` ran once on the development build, from sign-off's
parasitics of the 1.0.1 ECO layouts (``signoff run ... --only
parasitics`` with ``release_dir`` ``.``): the lists it wrote equal the
committed ``flow/coupling_nets`` (``git diff`` empty, rc 0). It did not run
in run s12.

``make handoff-eco`` ran on run s12's build after the pull: the hand-off
of the design after the ECO (``build/handoff_eco``) holds the 1.0.2
layouts of both levels; its manifest gives the figures in the integration
notes.

Second clean run of ``66f648a`` (run s13)
-----------------------------------------

``make signoff SIGNOFF_RECORD=--record`` from a fresh clone of ``66f648a``
on an empty build folder: the four configurations SIGNOFF PASS with the
same check counts (28, 29, 29, 30), and every own step passed, the
``layout-digest`` step among them (the frozen and 1.0.1 ECO layouts equal
release 1.0.1's digests), as did ``coupling-bound`` (12 of 12 targets met).

Third clean run, of ``349b893`` (run s14)
-----------------------------------------

Commits ``4c52554`` and ``ba37940`` moved the layout tool's own extraction,
clock-tree and port-buffer commands out of the layout scripts into
procedures of the tools' folder (the scripts now keep to OpenROAD's
commands), and ``35ec5d0`` and ``349b893`` add ``make portability``, which
fails on those words outside the tools' folder. No layout setting changed.
``make signoff SIGNOFF_RECORD=--record`` from a fresh clone of ``349b893``
on an empty build folder, four threads, 15:13 to 17:09:

.. code-block:: text

   SIGNOFF PASS kwle_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS kwle_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS kwle_engine_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS kwle_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

Every own step passed (the 16 of ``make signoff``'s step list). All 12
final DEF and time-stamp-free GDS files, frozen, 1.0.1 ECO and 1.0.2, equal
run s13's byte for byte, and the frozen and 1.0.1 ECO ones equal
runs/layout_digests.txt; sign-off's figures (runs/signoff.csv) came out
equal to the committed ones. The figures: setup after the ECO +27.2 ps
(engine), +39.6 ps (top), flat +27.1 ps; hold +9.8, +10.4, flat +9.8 ps;
changes engine 422 (1.50%), top 1,872 (3.52%); coupling bound func -69.8
and -1,278.3 ps (data nets -53.5 and -798.4), shift +43.6 and 0 (+43.5 and
0), hold -14.0 ps (data -16.0): 12 of 12 targets met; own drop check on the
1.0.2 top 0.991% and 1.014%. ``make handoff-eco`` then ran on this build
(views written with the new scripts, one corner a session) and passed; its
manifest gives the same view-session figures as run s12's hand-off (engine
setup 16.8, 217.8, 308.3 ps and hold 27.1, 17.9, 10.4 ps at SS, TT, FF; top
setup 23.9, 190.9, 229.7 ps and hold 27.4, 13.3, -0.5 ps).
