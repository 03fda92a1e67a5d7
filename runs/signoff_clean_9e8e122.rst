Sign-off from a clean checkout of 9e8e122: runs s8, st10, se4 and ste4
=======================================================================

The design's sign-off, on a fresh clone of commit ``9e8e122`` (the top's
grid below M7 at 2.7 um, its M7 strap pairs centred on the engines, and
sign-off's drop check fed at the modelled bump array;
runs/top_ir_spine_grid.rst) with an empty build folder:

.. code-block:: text

   make signoff SIGNOFF_RECORD=--record

It built both levels to GDS and views (engine, then top), derived the kit
update, ran the ECO of both levels, ran ``signoff run`` whole on the four
configurations, and then every own step. Four threads throughout; about 95
minutes from start to the last step (layouts about 15, the four sign-off
runs about 75). The sign-off command was 1.6d.

Layouts: the engine's final DEF and netlist equal those of the earlier
frozen design (commit ``b5b1cdc``, runs e16 and s5 to s7) byte for byte, and
the top's synthesized netlist too; the top's final DEF equals that of the
scratch trial tr3, which had the same grid.

Verdicts
--------

.. code-block:: text

   pass  sign-off of kwle_engine: SIGNOFF PASS kwle_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   FAIL  sign-off of kwle_top: SIGNOFF OPEN kwle_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record
   pass  sign-off of kwle_engine_eco: SIGNOFF PASS kwle_engine_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   FAIL  sign-off of kwle_top_eco: SIGNOFF OPEN kwle_top_eco (not signed off): 27 passed; open: frozen, ir, goals; not applicable: antenna, rebuilt, faults, record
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
   make: *** [Makefile:706: signoff] Error 1

The target fails on the two open tops alone.

Figures (from the four runs' figure lines and runs/signoff.csv, which
``--record`` wrote):

==================  ===========  ========  ===============  ============
figure              kwle_engine  kwle_top  kwle_engine_eco  kwle_top_eco
==================  ===========  ========  ===============  ============
run                 s8           st10      se4              ste4
setup slack, ps     +29.4        +38.1     +24.0            +33.1
hold slack, ps      +8.6         +8.6      +9.8             +10.6
synthesized cells   22,001       42,713    22,001           42,713
placed cells        28,159       53,247    28,160           53,247
cell area, um2      4,367.2      8,060.5   4,367.3          8,060.5
power, mW           96.44        619.0     96.60            620.17
ECO changes         --           --        1                0 (own count)
==================  ===========  ========  ===============  ============

The open items, each a row of signoff/pending:

.. code-block:: text

   OPEN  ir           0 of 2 items passed, 1115 s      (kwle_top)
           fail drop/VDD: 2.2459 % (at most 1.5), 15.7 mV at u_engine_3 (73.667, 63.91)
           fail drop/VSS: 2.0696 % (at most 1.5), 14.5 mV at u_engine_1 (220.547, 230.468)
           note: static, with ideal supplies: VDD at the 402 points of power.sources; VSS at the 816 points of power.sources
   OPEN  frozen       0 of 1 items passed, 37 s        (kwle_top_eco)
           error run: frozen.start is the final layout itself
   OPEN  ir           (kwle_top_eco)
           fail drop/VDD: 2.2496 % (at most 1.5), 15.7 mV at u_engine_3 (73.667, 63.91)
           fail drop/VSS: 2.073 % (at most 1.5), 14.5 mV at u_engine_1 (220.547, 230.468)
   OPEN  goals        (kwle_top_eco)
           error eco_changes: this run measured no figure cells_added

Read from each top run's ``ir/NET.voltage.csv``, the top's own cells reach
at most 9.00 mV on VDD (1.286%, ``FILLER_13_1358`` at (73.9, 4.1) um, below
engine 3's centre line) and 8.16 mV on VSS (1.166%) in st10, and 9.01 and
8.18 mV (1.288% and 1.168%) in ste4; the six engines' points read 11.0 to
15.7 mV on VDD. The drawing of st10's drop
(runs/pictures/kwle_top_drop_VDD.svg, ``make picture-drop-top``) shows the top's cells
under each engine's centre line at the die's north and south edges as the
hottest, where the check's point current of each engine rises through the
M7 strap pair over that line; the spine reads 4 mV or less.

Own steps
---------

* Drop, fed at the same bump array with each engine's current spread along
  its pins (``ir-top-bumps``, ``ir-top-eco``): frozen drop/VDD 1.025 % at
  ``_054128_`` (274.644, 156.330) and drop/VSS 1.060 %; the engines' pins
  0.809% and 0.775%; after the ECO the same figures (engines' pins 0.810%).
* Feed points (``check-sources``): the committed file equals the points of
  both final top DEFs, frozen and after the ECO (402 and 816).
* Flat timing, frozen (func / shift): SS setup +28.3 / +190.4 ps, FF hold
  +8.6 / +8.6 ps; after the ECO +22.9 / +165.9 and +9.8 / +9.8 ps.
* ECO change count: engine 1 cell added (limit 1,126), top 0 (limit 4% of
  53,247).
* Targets: SLVT share 3.2% (engine), 7.1% (top), 4.1% of 222,201 cells
  (block); 42 M7 corridors, a third of the tracks over each engine column
  and across the die; 53,247 placed cells at the top against the plan's
  54,600.
* Views: all 404 of the engine's clock-to-output arcs faster at FF than at
  TT than at SS, frozen and after the ECO.

The ECO configuration of the top in this run still bounded the change goal
at 2,182 (4% of the earlier frozen top's 54,562 cells); the commit that records this run
sets it to 2,129 (4% of 53,247). The goal is one of the open tool rows, and
the own count is 0 either way.

Release runs
------------

``signoff run signoff/LEVEL.toml --release -D build=build --out FOLDER`` on
the same build, one after another once the target had ended (runs sr2,
str2, ser2 and ster2):

.. code-block:: text

   SIGNOFF PASS kwle_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL kwle_top (not signed off): 29 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS kwle_engine_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF FAIL kwle_top_eco (not signed off): 28 passed; failed: frozen, ir, goals; not applicable: antenna, rebuilt, faults

A release run takes no pending row, so the top's open items fail it. The
record check, which a release run judges against runs/signoff.csv as this
run's ``--record`` wrote it, passed in all four (14, 19, 15 and 19 items).

Hand-off
--------

``make handoff`` ran on the same build: every view of both levels, frozen
and after the ECO, and the models' check passed on all four (404 arcs at the
engine, 498 at the top). The models' own slack figures are in the
integration notes, section "Timing of the views"; the engine's equal the
earlier frozen design's.
