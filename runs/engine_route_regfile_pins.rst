Engine detailed route: register-file pin access
===============================================

Runs e3 to e9 take the engine from the tree through ``flow/route.tcl``.
Global routing had no overflow in any of them (GRT-9010 counted 57 to 144
gcell edges over the capacity left after the 25% adjustment, all with free
tracks), and setup at SS was met after repair on the global routes. Detailed
routing did not close in the first runs.

Cause
-----

All markers of e3 lay on M4 at the pin edges of two register files,
``u_stats.u_green`` (mirrored, pins facing east) and ``u_stats.u_red``
(pins facing west), across their 4 um channel:

.. code-block:: text

   Violations left: 147 Metal Spacing on M4, 132 Lef58SpacingEndOfLine on M4,
     64 Lef58EolKeepOut on M4, 53 Corner Spacing on M4, 20 Short on M4, ...
   violation type: Corner Spacing
     srcs: net:_05738_ net:VDD
     bbox = (54.1580, 76.1040) - (54.1810, 76.1280) on Layer M4

The register files' pins are 24 nm wide on M4 at the edge, their own M4
supply bars run to 48 nm from the edge, and their M4 obstruction stops
0.1 um short of the edge. The router dropped its M4-M5 via onto the pin
where an M5 track crossed it (``VIA45`` at x = 54.204, 2 nm inside the
pin's outer edge at 54.206); the via's M4 reached 54.181, 23 nm from the
bar's end at 54.158. Which macros failed followed the x position of each
pin edge against the M5 track grid (pitch 48 nm, offset 12 nm).

Trials
------

===  ==============================================  ===========  =======
run  change                                          setup SS     markers
===  ==============================================  ===========  =======
e3   none (floorplan as accepted)                    +7.4         439
e4   M4 obstructions over the strips at both edges   +8.7         3,826
e5   ``detailed_route -spread_off_track``            +7.4         424
e6   ``-via_in_pin_bottom_layer M5`` (top M6)        +7.4         439
e7   register-file channel 6 um in place of 4        +18.2        77
e8   pin centres moved onto M5 tracks                +19.5 [#]_   693
e9   pin centres moved midway between M5 tracks      +19.5        0
===  ==============================================  ===========  =======

.. [#] e8 and e9 are separate floorplans; the figure is e9's.

Setup is the worst slack at SS on global routes after repair. e7 with the
e9 placement rule routed clean too (0 markers), so the 4 um channel stays.

Fix
---

``place_block`` (``flow/common.tcl``) moves a macro whose M4 obstruction
leaves its pin edge open by up to four sites, to where its pins' centres lie
farthest from the M5 tracks; no via then fits on a pin, and the router
reaches each pin with an M4 stub from outside. The SRAMs, whose obstruction
covers their pins, stay where they were. The register files moved by at most
0.108 um; the outline is unchanged.

Knots left after a netlist change
---------------------------------

In a later run (synthesis's netlist of 22,001 cells, while the macros' M5
straps were being changed for the static drop; see Engine static drop) the
same placement rule left three markers at ``u_stats.u_alpha`` (an M4 wire
of one net met a VSS bar at the pin edge). Two more calls of ``detailed_route`` with other seeds left
one marker (a V5 cut spacing at the same pin edge), and the router's
finishing pass mended none. ``flow/route.tcl`` now takes the nets named at up to 50
markers, removes their wires and routes them again, with a new seed in each
of up to three rounds; the first round left 0 markers (run e14).

.. code-block:: text

   [WARNING DRT-9910] 3 violations are left after 8 rounds; this layout does not close.
   detailed route: 3 markers on 1 nets, round 1
   detailed route: 0 markers, 0 antenna violations
