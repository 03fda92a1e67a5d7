Top: M7 corridors over the whole die, scan ports on the west edge
=================================================================

Runs t14 to t17 and sign-off run st3. The engine (run e15) was not built
again.

Cause
-----

The targets check on run t13 found two misses of the floorplan:

* M7 corridors: whole 3.6 um strips at the 10.8 um strap pitch, drawn only
  where a strip fitted inside an engine. Engines 0 and 3 held 13 of them
  (34.7% of their M7 tracks), the others 12 (32.0%), and nothing was
  reserved across the spine, although the camera and display buses cross
  the whole block.
* Port sides: the scan ports of engines 2 and 5 (chains 8 to 11 and 20
  to 23) stood on the east edge. From the west edge they had missed setup
  by 45 ps in func mode under a budget of 40% of the period outside the
  block.

Fix
---

* Scan budget: 10% of the period outside the block, in the constraints
  and in the sign-off limits (``scan_*``, 0 to 10%). In func mode
  ``scan_en`` is held low and the scan ports are static; in shift mode the
  tester drives them at 10 ns. All 56 scan ports are on the west edge again.
* Corridors: one in the middle of each gap between M7 strap pairs (41 in
  all), from the south edge of the die to the north, each over whole M7
  tracks (0.064 um pitch). A strap period holds 168.75 tracks, so the
  widths differ (54 to 60 tracks, 3.42 to 3.81 um): the inner corridors of
  each engine column take the difference, a track at a time, until a third
  of the column's tracks (704 of 2,112) is blocked, and the corridors in
  the channels and margins bring the whole width to 2,305 of 6,915 tracks.
  Each corridor covers the wires of its tracks (edges half a wire width
  beyond the outer tracks).
* ``flow/top_pins.tcl`` is now also an input of the top's floorplan stage,
  which sources it.

The new constraints changed the top's synthesis: 43,493 cells for 42,656
(same 10,998 registers). Synthesis is deterministic: run again on each
SDC, it gave the same two netlists.

Runs
----

Setup is the worst slack at SS after repair on global routes unless marked;
all global routes ended without overflow (some gcell edges over the
adjusted capacity, all with free tracks).

=====  ===================================================  ========  =======  ========  =======
run    netlist, settings                                    GR setup  markers  setup ps  hold ps
=====  ===================================================  ========  =======  ========  =======
t13    before: 40% scan budget, scan east, old corridors    +25.6     0        +42.5     +9.0
t14    10% budget, scan west, new corridors, density 0.65   -56.1     --       --        --
t15    t14 floorplan with t13's netlist (scratch)           +14.1     0        +40.3     +7.8
t16    t14, density 0.55 (scratch)                          +7.3      0        +19.6     +7.9
t17    t14, density 0.75 (``make top``), kept               +20.4     0        +37.8     +9.1
=====  ===================================================  ========  =======  ========  =======

Setup and hold of the last two columns are on extracted wires, setup at SS
and hold at FF.

t14 stopped at the route gate (-20 ps) with 86 endpoints short, the worst
at the write data of the west SRAM pair (``u_codes.u_bank_0.u_macro/wd_in[7]``,
-56.1 ps). The data come from logic beside ``u_codes.u_table`` at about
x = 252 um and reach the pair at x = 23 um through eight buffers, some
220 ps of wire. The setup repair reached -17.4 ps and ended at -53.4 ps,
after the hold repairs that it ran between its passes. The congestion report shows only
east-west edges in the spine over the capacity left by the adjustment
(x = 140 to 160 and 220 to 240 um), none north-south, so the corridors
over the spine were not the cause: with t13's netlist the same floorplan
routed (t15). The top now places at a density of 0.75
(``TOP_PLACE_DENSITY`` in the Makefile, passed to the placement stage);
0.55 also routed, with less slack.

t17: placement -34.9 ps (estimated wires, before repair), after the tree
+39.9 ps, global route -22.6 ps before repair and +20.4 ps after it (850
gcell edges over the adjusted capacity, all with free tracks; 201 in
t13), 0 markers in 70 s of detailed routing, 68,905 cells, 9,419.7 um2;
on extracted wires setup +37.8 ps at SS, +163.3 ps at TT, hold +9.1 ps
at FF. GDS with the engine's GDS merged.

Sign-off, slack and electrical
------------------------------

.. code-block:: text

   signoff run signoff/kwle_top.toml --only slack,electrical -j 4 --out build/signoff_top_timing2

Run st3 on t17, about seven minutes:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 417 s
   PASS  slack        42 of 42 items passed, 418 s
   figures: period_ns=0.943 setup_slack_ns=0.051984 hold_slack_ns=0.009186

======  ===============  ===============  ==============
corner  setup func ns    setup shift ns   hold (both) ns
======  ===============  ===============  ==============
SS      +0.052           +0.165           +0.028
TT      +0.163           +0.387           +0.016
FF      +0.214           +0.508           +0.009
======  ===============  ===============  ==============

The scan ports from the west edge: worst setup +163.7 ps at SS in func
mode (``scan_in[8]`` to ``u_engine_2``), +168.1 ps at ``scan_out[20]``;
worst hold +21.4 ps at FF (``scan_in[24]``).

Targets
-------

``make check-targets`` on t17 (before: t13):

=========================================  ==========  ==========================  ==================
target                                     limit       t13                         t17
=========================================  ==========  ==========================  ==================
M7 tracks blocked over each engine         >= 33.3%    32.0% to 34.7%, FAIL        33.3% (704/2,112)
M7 tracks blocked across the spine         >= 33.3%    0.0%, FAIL                  33.3% (2,305/6,915)
supply shapes in M7 corridors              0           0 of 5,800                  0 of 5,800
top signal wires in M7 corridors           0           0 of 27,582                 0 of 23,491
ports off their side                       0           16 of 602, FAIL             0 of 602
=========================================  ==========  ==========================  ==================

All other rows read as before: the engine's utilization (61.0%) and both
levels' cell counts (29,497 and 68,905) are reported as misses; SLVT
shares 5.2%, 10.8% and 6.8% of the whole block.

``make check-top`` passes every check but one: the 28 chains hold 564 to
3,477 flops (spread 83.8%, limit 10%). The same holds with t13's netlist
(t15): the top's three chains on ``clk`` and one on ``pclk`` follow from
its register count, not from this change.

Not done
--------

* Flat timing was not run on t17.
* The write paths into the SRAM pairs remain the top's tightest on global
  routes. They depend on where placement puts the code logic, and the
  netlist alone moved them by 70 ps.
