Sign-off tried again from a clean checkout of 5336ffb: runs s9, st11, se5 and ste5
==================================================================================

The design's sign-off once more, on a fresh clone of commit ``5336ffb``
(whose layout inputs are those of the frozen commit ``9e8e122``; the later
commits changed documents, records and the ECO configuration's change-count
bound) with an empty build folder, so that every row of signoff/pending
whose reason starts with 'tool:' was tried again:

.. code-block:: text

   make signoff

It built both levels to GDS and views, derived the kit update, ran the ECO
of both levels, ran ``signoff run`` whole on the four configurations, and
then every own step; four threads throughout, about 105 minutes with other
runs beside it. The sign-off command was 1.6d. ``--record`` was not given:
runs/signoff.csv keeps the figures that runs s8 to ste4 recorded.

Verdicts
--------

.. code-block:: text

   pass  sign-off of kwle_engine: SIGNOFF PASS kwle_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   FAIL  sign-off of kwle_top: SIGNOFF OPEN kwle_top (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults
   pass  sign-off of kwle_engine_eco: SIGNOFF PASS kwle_engine_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   FAIL  sign-off of kwle_top_eco: SIGNOFF OPEN kwle_top_eco (not signed off): 28 passed; open: frozen, ir, goals; not applicable: antenna, rebuilt, faults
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

Without ``--record`` the record check compares the run with
runs/signoff.csv, as runs s8 to ste4 wrote it, and passed at every level
(14, 19, 15 and 19 items), so each level counts one check more than in
those runs, where it had nothing to judge.

==================  ===========  ========  ===============  ============
figure              kwle_engine  kwle_top  kwle_engine_eco  kwle_top_eco
==================  ===========  ========  ===============  ============
run                 s9           st11      se5              ste5
setup slack, ps     +29.4        +38.1     +24.0            +33.1
hold slack, ps      +8.6         +8.6      +9.8             +10.6
synthesized cells   22,001       42,713    22,001           42,713
cell area, um2      4,367.2      8,060.5   4,367.3          8,060.5
power, mW           96.442       619       96.598           620.17
ECO changes         --           --        1                0 (own count)
==================  ===========  ========  ===============  ============

The tool rows, tried again
--------------------------

Each gives the message of runs st10 and ste4, with the same figures:

.. code-block:: text

   OPEN  ir           0 of 2 items passed, 1209 s      (kwle_top)
           fail drop/VDD: 2.2459 % (at most 1.5), 15.7 mV at u_engine_3 (73.667, 63.91)
           fail drop/VSS: 2.0696 % (at most 1.5), 14.5 mV at u_engine_1 (220.547, 230.468)
   OPEN  frozen       0 of 1 items passed, 30 s        (kwle_top_eco)
           error run: frozen.start is the final layout itself
   OPEN  ir           (kwle_top_eco)
           fail drop/VDD: 2.2496 % (at most 1.5), 15.7 mV at u_engine_3 (73.667, 63.91)
           fail drop/VSS: 2.073 % (at most 1.5), 14.5 mV at u_engine_1 (220.547, 230.468)
   OPEN  goals        2 of 3 items passed              (kwle_top_eco)
           error eco_changes: this run measured no figure cells_added

The goal now reads the bound of 2,129 (4% of 53,247) and still finds no
figure. For the drop, run ip1 (runs/top_ir_spine_grid.rst, "The command's
feed of an engine, modelled in the own check") put the command's way of
feeding an engine into the project's own check on this build's layout: one
point at each pin's centre reads 2.10% on VDD and 2.09% on VSS, against
1.03% and 1.06% with the current spread along the pins.

Own steps
---------

* Drop fed at the bump array, each engine's current along its pins:
  frozen 1.025% VDD at ``_054128_`` (274.644, 156.330) and 1.060% VSS, the
  engines' pins 0.809% and 0.775%; after the ECO the same, engines' pins
  0.810% and 0.775%.
* Flat timing, frozen (func / shift): SS setup +28.3 / +190.4 ps, FF hold
  +8.6 / +8.6 ps; after the ECO +22.9 / +165.9 and +9.8 / +9.8 ps.
* Scan shift: the engine's 4 chains (longest 1,434 flops) and the top's 32
  (longest 1,491), 10,995 scan flops at the top.
* ECO changes: engine 1 (``hold7064``), top 0; no banned cell at either
  level.
* Feed points: the committed file equals both final top DEFs' (402 VDD and
  816 VSS points).

The release runs were not repeated: the layouts and the sign-off command
are those of runs sr2 to ster2 (runs/signoff_clean_9e8e122.rst).

Hand-off
--------

``make handoff`` on the same build afterwards: every view of both levels,
frozen and after the ECO, with the models' check passed on all four (404
arcs at the engine, 498 at the top), and each view's own slack equal to the
integration notes' table (top at FF: hold -2.1 ps frozen, -0.5 ps after the
ECO). ``make view-paths`` and ``make view-paths-eco`` then read those two
figures' paths: ``scan_in[24]`` into the first flop of its chain,
``cfg_pass_q[0]``, through two buffers.
