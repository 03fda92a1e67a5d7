Engine to GDS and views
=======================

Run e10: ``make engine`` from synthesis's netlist (21,985 cells), with the
register-file placement of run e9 and a buffer on each port that switches
(363 inputs and 202 outputs, ``buffer_ports`` at the start of the tree
stage). Four threads; the stages from the floorplan to the views took
about 2.5 minutes of wall time, 88 s of it in detailed routing.

Steps
-----

* Tree: 267 clock buffers, 15 macro clock buffers, latency 211.5 to
  228.5 ps at SS and 17.0 ps of skew among the registers; repair then
  added 3,137 hold buffers (SS and FF, 10 ps margin).
* Global route: no overflow (103 gcell edges over the adjusted capacity,
  all with free tracks); setup at SS +2.9 ps before repair and +12.7 ps
  after it, hold at FF +10.0 ps; a further 1,079 hold buffers.
* Detailed route: 0 markers, 0 antenna violations (the kit has no
  antenna rules).
* Fill: fillers of each threshold flavour; final database, DEF and
  netlist in ``build/kwle_engine/final``; GDS with the kit's cell layouts
  merged (the SRAM and register-file macros have none in the kit and stay
  black boxes); views at SS, TT and FF, each from a session with that
  corner alone.

Figures on extracted wires
--------------------------

======  ===========  =========  ==========  =========
corner  setup ps     TNS ps     hold ps     hold TNS
======  ===========  =========  ==========  =========
SS      +17.3        0          +27.5       0
TT      +212.8       0          +16.7       0
FF      +296.7       0          +6.6        0
======  ===========  =========  ==========  =========

29,025 cells (taps and fillers aside), 4,422.4 um2, no slew, load or fanout
violations at any corner. Clock-pin slew at TT at most 47.8 ps, at the
register files' clock pins.

The views' clock-to-output of ``bits_valid`` at the smallest load and slew
is 302 ps at SS, 222 at TT and 177 at FF: each view carries its own corner.
