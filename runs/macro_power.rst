Macro power as specified in sign-off's power and drop: runs s10, st12, se6 and ste6
===================================================================================

Sign-off adds each macro's ``[power] macro_mw`` figure of the limits to the
power that the macro's Liberty view gives. The kit's views of
``fakeram_256x64``, ``fakeregfile_128x64`` and ``fakeregfile_64x64`` are
generated placeholders: their ``clk`` pin carries a constant internal energy
on every edge (1.345 pJ for the 256x64, 2.85 mW at 943 ps; about 5.7 mW for
each register file) whatever the access rate, and 128.9 uW of leakage each.
In release 1.0 the engine's sign-off therefore counted its fifteen macros at
84.7 mW of its 96.4 mW, 64.7 from the views and 19.7 from the specification.
The specification's drop budget assumes 1.6, 1.1 and 0.7 mW a macro and
nothing else, so each engine entered the top's drop at three times its
specified current.

Fix
---

``scripts/macro_power_views.py`` (``make macro-power-views``) copies the
kit's view of each of the three macros into ``build/macro_power`` with every
``internal_power`` group and the ``cell_leakage_power`` attribute removed and
every timing group kept. It reports what it removed and fails on a missing
file or on a view with no power group left to remove (``make ci-scripts``
runs it once on its own output and requires that failure):

.. code-block:: text

   fakeram_256x64: removed 6 internal_power, 0 leakage_power, 1 cell_leakage_power; timing groups kept: 20
   fakeregfile_128x64: removed 9 internal_power, 0 leakage_power, 1 cell_leakage_power; timing groups kept: 28
   fakeregfile_64x64: removed 9 internal_power, 0 leakage_power, 1 cell_leakage_power; timing groups kept: 28

Each ``[[macro]]`` table of the four sign-off configurations gives these
views as its typical ``lib``, which is the corner of power and drop. Timing
at SS and FF, the layout and the hand-off read the kit's views as before;
the slack figures of all four runs are the recorded ones. The project's own
drop checks (``make ir-top-bumps`` and ``ir-top-eco``) now read each
engine's power from the ``power_mw`` figure of the engine's sign-off report
(``scripts/report_figure.py``) instead of a figure typed into the Makefile
(96.6 mW before).

No layout input changed. ``make signoff`` with ``SIGNOFF_RECORD=--record``
ran from a clean checkout of ``779dc3d`` on an empty build folder (four
threads, 98 minutes; runs s10, st12, se6 and ste6).

Power by class
--------------

Sign-off's figures in mW, before (runs s9, st11, se5, ste5, the clean
checkout of ``5336ffb``, whose reports equal those of ``12ca691``'s clean
build) and after:

==================  ========  ==========  =======  ========  ==========  =======  ========
configuration       run       clock       seq.     comb.     macro       leakage  total
==================  ========  ==========  =======  ========  ==========  =======  ========
engine              s9        3.23        6.29     2.17      84.75       1.96     96.44
engine              s10       3.23        6.29     2.17      20.06       0.03     31.76
top                 st11      6.48        13.85    1.65      597.02      0.61     619.00
top                 st12      6.48        13.85    1.65      197.00      0.09     218.98
engine after ECO    se5       3.29        6.30     2.23      84.78       1.96     96.60
engine after ECO    se6       3.29        6.30     2.23      20.09       0.03     31.91
top after ECO       ste5      6.60        13.85    1.76      597.96      0.61     620.17
top after ECO       ste6      6.60        13.85    1.76      197.94      0.09     220.15
==================  ========  ==========  =======  ========  ==========  =======  ========

The engine's macro figure is the specification's 19.70 mW (eight 256x64,
five 128x64 and two 64x64) and 0.36 mW of switching on the macros' output
nets, which sign-off books to the driving macro. Every macro line of
``power/instances.tsv`` now holds no internal and no leakage power, for
example:

.. code-block:: text

   instance                  cell                internal_w  switching_w            leakage_w  total_w
   u_cache.u_ram.u_macro     fakeregfile_64x64   0.0         4.164307938481215e-06  0.0        4.164307938481215e-06
   u_hash.u_bank_0.u_macro   fakeram_256x64      0.0         2.953045168396784e-06  0.0        2.953045168396784e-06

At the top, 197.00 mW is six engines at their own run's 31.76 mW
(190.55 mW), the top's four 256x64 banks at the specified 6.40 mW and
0.05 mW of switching on the banks' outputs. The clock, sequential and
combinational figures are unchanged, since only the macros' views changed.

Static drop
-----------

Sign-off's worst drop of each rail, and at the top the split between the
engines' points and the top's own cells, read from ``ir/VDD.voltage.csv``
and ``ir/VSS.voltage.csv`` of each run:

========================  =====================  =====================  ========
configuration             before (VDD / VSS)     after (VDD / VSS)      limit
========================  =====================  =====================  ========
engine                    0.651% / 0.652%        0.651% / 0.652%        1.0%
top, engines' points      2.246% / 2.070%        0.741% / 0.684%        1.5%
top, own cells            1.288% / 1.166%        0.425% / 0.385%        1.5%
engine after ECO          0.679% / 0.666%        0.679% / 0.666%        1.0%
top after ECO, engines    2.250% / 2.073%        0.745% / 0.687%        1.5%
top after ECO, own cells  1.288% / 1.168%        0.427% / 0.387%        1.5%
own check, top            1.025% / 1.060%        0.987% / 1.014%        1.5%
own check, top after ECO  1.025% / 1.060%        0.987% / 1.015%        1.5%
========================  =====================  =====================  ========

The engine's worst points did not move: they lie among standard cells
(``rebuffer1070``), and the macros' current only lowers the engine's average
drop (0.42 to 0.39 mV on ``VDD``). At the top the engines' current dominated
the mesh, so both the engines' points and the top's own cells fell to about
a third. Sign-off still puts each engine's current at the centre of each of
its M6 pins; with the specified current that model passes with margin, so
the rows ``kwle_top:ir`` and ``kwle_top_eco:ir`` were taken off the pending
list. The bound written with that change (0.35% with the engines at zero in
a partial run, plus a third of 2.25%, so at most 1.09%) held. The own check
drops little because its top cells run at default activity, about 2.4 times
their workload power, and that part did not change.

Verdicts
--------

.. code-block:: text

   pass  sign-off of kwle_engine: SIGNOFF PASS kwle_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   pass  sign-off of kwle_top: SIGNOFF PASS kwle_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   pass  sign-off of kwle_engine_eco: SIGNOFF PASS kwle_engine_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   FAIL  sign-off of kwle_top_eco: SIGNOFF OPEN kwle_top_eco (not signed off): 28 passed; open: frozen, goals; not applicable: antenna, rebuilt, faults, record

``record`` is not applicable because ``--record`` wrote the figures to
runs/signoff.csv rather than compared them; only the four ``power_mw`` lines
changed there. Every own step passed. The top is signed off for the first
time. The top after the ECO stays open on the two tool rows of the frozen
check and its change goal, with the messages of ste5.

Layouts
-------

The final DEFs are those of the clean build of ``5336ffb`` (runs s9 to ste5),
whose layout inputs are the frozen commit ``9e8e122``'s, byte for byte. The
GDS files differ from that build only in the writer's time stamps, so
``make layout-digest`` (``scripts/layout_digest.py``) hashes a GDS with its
BGNLIB and BGNSTR time stamps set to zero; those digests are equal too:

.. code-block:: text

   bf627545dd850284cc59b9123a618e68462f2308e3c379842411a09a62bedbf9  kwle_engine/final/kwle_engine.def
   6a98196c577fceb87df7553941a19bcb9ab52e32a8b0fcae51cc736e027eeda6  kwle_engine/final/kwle_engine.gds  (GDS, 244 time stamps zeroed)
   4f797dd216dbf59221fce9a10f4d5676faca5b3225296b1e1da8e7a190ecfbaf  kwle_top/final/kwle_top.def
   e7df54fb51cc3c484ff79bc616901e3156e06da22c604df2e0d3dbaf3feaddeb  kwle_top/final/kwle_top.gds  (GDS, 296 time stamps zeroed)
   2f7dfda85170fe579aa1de654a370a4bfc0599e8954f148c2d79b69498763303  eco/kwle_engine/final/kwle_engine.def
   60f3aa6f52cd9a6a4a697498092daad97f77970e628b3c6e635584ebeaceb306  eco/kwle_engine/final/kwle_engine.gds  (GDS, 244 time stamps zeroed)
   4f797dd216dbf59221fce9a10f4d5676faca5b3225296b1e1da8e7a190ecfbaf  eco/kwle_top/final/kwle_top.def
   1082b19383b4f89fc83957cae328389d3fe8ea13ed0e737633997675889057fa  eco/kwle_top/final/kwle_top.gds  (GDS, 296 time stamps zeroed)

What was not done
-----------------

The macros' power is still the specification's assumption: no memory
compiler's figure stands behind it, so power and drop remain estimates, as
sign-off's own note says. Only static drop is solved.
