Releases 1.0.3 and 1.1.1: the top's four faults mended by a logic ECO (runs tf2, rb5, pg1, mr1 to mr6, q1, s21, s22)
=====================================================================================================================

Releases 1.0.2 and 1.1 build their top from ``rtl/kwle_writer.sv`` and
``rtl/kwle_regs.sv``, which keep the four faults that release 1.2's copies
mend: the word shared by the header and band 0 behind eight outstanding
header bursts, ``STATUS`` and the results after ``presetn`` alone, ``ABORT``
while the core is in reset, and engine credits after an ``ABORT`` with a
slow write port. Both releases were laid out and signed off, and only their
top changes, so each top gets the mends as one logic ECO on its signed-off
database: release 1.0.3 starts from release 1.0.2's top after its coupling
repair, release 1.1.1 from release 1.1's top after its coupling stage. The
frozen RTL and every earlier stage stay as they are, and releases 1.0.2 and
1.1 still rebuild byte for byte (run rb5).

The mends are ``eco/top_mends.patch``, the difference between ``rtl/``'s two
files and release 1.2's, which make applies to copies in ``build/mends/rtl``.

Tests (tf2)
-----------

The mended top's design file (``designs/kwle_top_mends.json``, written by
``scripts/design_lists.py``) is release 1.1's with the two patched files and
release 1.2's four fault tests, each after one of the existing runs. Each
test ran 20 seeds (``+then_seed`` 101 to 120) on release 1.1's RTL (the
design file with ``rtl/``'s two files, which releases 1.0.2 and 1.1 also
build from) and on the patched RTL:

=================  ===================================================  ==========
test               before the mend                                      after
=================  ===================================================  ==========
response_hold      ``part_fits`` fails in the writer, 20 of 20          20 pass
apb_reset_status   ``apb_pready`` held past 201 access cycles, 19;      20 pass
                   ``STATUS`` stale, 1 (20 of 20 fail)
core_reset_abort   ``ABORT`` in core reset gives pslverr 0, 20 of 20    20 pass
abort_slow_port    the packer's credits assertion, 20 of 20             20 pass
=================  ===================================================  ==========

Sign-off's bench on the mended design file passes all 16 items (51 s).

The patch (pg1)
---------------

Each release's top is synthesized from the patched RTL as its start was
(the update's barred cells, the release's constraints and engine view).
``scripts/logic_eco.py`` compares the new netlist with the start's routed
netlist at every register input, macro pin and output port, by simulation
on 32,768 random and biased vectors, and copies each changed point's cone
from the new netlist, reading a start net wherever one carries the same
value. Simulation alone missed points: on the first trial the equivalence
check of the patched netlist against the new one found ``apb_pready`` and
488 register inputs (the ``STATUS`` address decode is too rare for random
vectors). The generator now checks every patch that way (``tools/
equiv_netlists.sh``), adds the points that differ, replays each difference's
witness in its simulation, and copies a point's whole cone only where it
differs again; it stops when the check proves the netlists equal.

========  =================================================  ========
release   points changed                                     proved
========  =================================================  ========
1.0.3     318 by simulation, 34 more from the check          round 2
1.1.1     318 by simulation, 34 more, 8 with cones copied    round 4
========  =================================================  ========

The patch adds the three new registers (``u_writer.hdr_counted``,
``u_regs.snap_results``, ``u_regs.results_owed``) as scan flops, each just
ahead of the register nearest it by name and clock in that register's chain
(chain 27 grows from 1,490 to 1,493 flops), and takes out the start cells
that drive nothing afterwards.

Layout (mr1 to mr6)
-------------------

``flow/mends.tcl`` applies the edits to a copy of the start database, places
each new cell at the mean of its neighbours, legalizes the new cells with
the start cells locked, routes the changed nets, and repairs.

=====  ========================================================  =========================================
run    change                                                    result
=====  ========================================================  =========================================
mr1    new cells at the mean of their placed neighbours;         1.1.1: setup SS -630.7 ps, a 14-gate
       repair of every cell                                      path from ``u_writer.walk_busy`` to
                                                                 ``u_regs.stat_req`` of x1 cells; 2
                                                                 resized start cells moved
mr2    20 rounds of moving each new cell to the mean of its      1.1.1: -114.1 ps on ``presetn`` paths
       neighbours; repair on placement estimates of the new      through a start net that the copies
       cells and nets only, the start held                       loaded with 238 new loads (slew 1,049
                                                                 ps); 1.0.3: 323 route markers at x 136
                                                                 to 153 um, y 160 to 170 um
mr3    one free site each side of a new cell; markers mended     padding check of the legalizer failed
       up to 1,000                                               (the padding was left on)
mr4    padding cleared after legalizing                          routed clean; 1.1.1 -129.8 ps, 1.0.3
                                                                 -101.3 ps, the same reset nets (the
                                                                 limit on reused nets read the start's
                                                                 loads only)
mr5    a buffer of its own for more than eight new loads on a    1.1.1 +17.3 ps; 1.0.3 -73.2 ps behind
       start net                                                 the writer's old part-count adder
mr6    faster threshold flavours on paths that the new cells     1.0.3 +19.2 ps, 1.1.1 +42.8 ps (layout
       cannot mend; inputs through their port buffers;           tool's timing, SS); 0 markers, no start
       limits repaired again on the routed wires with the nets   cell moved or resized
       the new cells read freed
=====  ========================================================  =========================================

A sign-off of mr5's 1.1.1 top on the development build failed only its
electrical check: 26 pins over the slew limit on start nets that the copies
read, and 13 input ports wired to new cells without their buffer. mr6 mends
both; ``signoff --only slack,electrical`` on mr6's 1.1.1 top passes (setup
+58.0 ps, hold +10.0 ps; run q1).

Changes against each start (fill, taps and blocks aside), mr6:

=========  ======  =====  =======  =======  =====  ===============  =====
release    start   added  removed  resized  moved  in all           goal
=========  ======  =====  =======  =======  =====  ===============  =====
1.0.3      54,074  775    583      0        0      1,358 (2.51%)    2,162
1.1.1      52,687  878    544      0        0      1,422 (2.70%)    2,107
=========  ======  =====  =======  =======  =====  ===============  =====

A repair of the new logic under the coupling bound's model after mr6 (run
mr7: the update's rules with coupling scaled by 1.8, new cells sized,
buffered and swapped to faster flavours with the start held) took 1.0.3's
setup under the update's rules to -5.1 ps (150 buffers, cells sized down)
and moved a start cell at 1.1.1; it was dropped. The final flow is mr6's
with every start cell locked through legalization (it was so already, since
mr6 resized none); rerun from that commit's scripts, both stages wrote DEF and
GDS files equal to mr6's digests (run rb6).

Sign-off (s21, s22)
-------------------

Clean ``make signoff`` of each release from a fresh clone, with
``SIGNOFF_RECORD=--record``: run s21 of ``551821d`` (``RELEASE=1.1.1``,
3,814 s) and run s22 of ``0917fca`` (``RELEASE=1.0.3``, 3,119 s). A first start of s22
beside s21's top sign-off filled the machine's 47 GB with two tops' timing
sessions and was stopped; s22 ran again after s21's sign-off.

::

    SIGNOFF PASS kwle_engine_1_1: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS kwle_top_1_1_1: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS kwle_engine_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS kwle_top_1_0_3: 30 passed; not applicable: antenna, rebuilt, faults, record
    PASS  frozen       6 of 6 items passed
            note: placement: frozen.except allows 544 changes        (1.1.1; 583 at 1.0.3)

=========================  ===============  ============  =============  =============
figure                     1.0.2 after ECO  1.0.3         1.1            1.1.1
=========================  ===============  ============  =============  =============
setup at SS, top           +39.6 ps         +38.0         +59.6          +58.0
hold at FF, top            +10.4 ps         +10.1         +10.0          +10.0
flat setup / hold          +27.1 / +9.8     +27.1 / +9.8  +57.7 / +10.0  +57.7 / +10.0
cell area, top             8,191.8 um2      8,210.1       8,095.7        8,123.1
power at TT, top           220.64 mW        220.67        221.29         221.31
changes against the start                   1,358                        1,422
=========================  ===============  ============  =============  =============

Own steps of s21: 11 of 12 pass (the [frozen] except list against the
stage's, targets, scan shift through every chain with the longer chain 27,
unknown outputs on the patched RTL and netlist, flat timing, own drop 1.083%
/ 1.199%, both benches with their checkers on the mended design file, and
the layout digests of release 1.1 and of the mended top). Own steps of s22: 12 of 13 pass (the same kinds, flat +27.1 / +9.8 ps, own
drop 0.992% / 1.015%, and the layout digests of release 1.0.2's twelve
files, frozen, 1.0.1's ECO and 1.0.2's, and of the mended top).

The coupling bound misses in both (signoff/pending):

======================================  =====================  ==========  ==========
figure                                  target                 1.0.3       1.1.1
======================================  =====================  ==========  ==========
func, every net, worst / TNS            -83.4 / -2,803.3 ps    -104.6 /    -131.9 /
                                        (1.1.1: -69.8 /        -5,493.4    -1,398.0
                                        -1,278.3)
func, data nets, worst                  -79.5 (1.1.1: -53.5)   -101.3      -132.3
shift, every net, worst                 -47.1 (1.1.1: 0.0)     -119.9      -130.8
hold at FF, coupling left out           -14.5 (1.1.1: -14.0)   -13.7       -6.2
======================================  =====================  ==========  ==========

1.1.1's worst path is the ECO's own: ``u_rst.u_core_sync.delay2`` into
``u_writer.bits_credit[0]`` through the new AND of the credit mend and two
BUFx2 that the limits repair put on its long wire (-131.9 ps; the same path
reads -90.5 ps at 1.0.3). 1.0.3's worst is a start path,
``u_ingress.skid_valid`` into ``pix_data_q[3][210]`` (-104.6 ps), whose late
launch leaf release 1.0.2's ECO left as it was; the ECO rerouted 1,958 nets
of the spine, so that neighbours' couplings changed. Not tried: the coupling stage's own
repair (``flow/coupling.tcl``) on net lists written again from the mended
layouts.

Hand-off (ho1)
--------------

``make RELEASE=1.1.1 handoff`` and ``make RELEASE=1.0.3 handoff`` on the
development build, whose mended tops carry the same digests as s21's and
s22's, wrote 22 files each (``MANIFEST.txt``). Worst slack inside each top
in its timing models' sessions: 1.1.1 setup +42.7 ps at SS, hold +10.4 ps at
FF; 1.0.3 +19.2 ps and -0.2 ps (1.0.2's read -0.5 ps; integration notes,
"Timing of the views").

CI (ci22)
---------

``.ci/run`` from a fresh clone of ``d1ae691`` with an empty ``HOME`` passed
in 2,369 s, beside the two hand-off builds. ``make ci`` now signs off the
mended top's sources, bench and mutants (release 1.0.2's top keeps its
sources and bench) and runs ``bench-checks-mends``; ``.ci/run`` installs
``patch`` where it is missing.
