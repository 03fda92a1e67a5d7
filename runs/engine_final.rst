Engine to GDS and views
=======================

Run e15: ``make engine`` on synthesis's netlist of 22,001 cells (the RTL
changed three times during this work; each change reran the flow from
synthesis, and the stages below are the last). Four threads; the stages
from the tree to the views took about 1.5 minutes of wall time, 34 s of
it in detailed routing. Earlier netlists: runs e10 (21,985 cells, setup
+17.3 ps at SS, hold +6.6 ps at FF) and e14 (22,001 cells, +40.3 and +7.1).

Steps
-----

* Ports: a buffer on each port that switches (363 inputs, 202 outputs).
* Tree: 296 clock buffers and 15 macro clock buffers; register latency
  208.7 to 218.3 ps at SS, 9.5 ps of skew. Repair at SS and FF with a
  10 ps hold margin added 3,548 hold buffers (most on the scan shift paths,
  which the stage times with ``scan_en`` free).
* Global route: no overflow (98 gcell edges over the adjusted capacity,
  all with free tracks); setup at SS -4.7 ps before repair and +9.1 ps
  after it, hold at FF +10.0 ps, with 1,139 more hold buffers.
* Detailed route: 0 markers; antenna check clean (the kit has no antenna
  rules).
* Fill, final database, DEF and netlist in ``build/kwle_engine/final``;
  GDS streamed with the platform's layer map and the kit's cell layouts
  (the SRAM and register-file macros have none in the kit and stay black
  boxes; pins land on datatype 251, which sign-off reads); views at SS, TT
  and FF, each from a session with that corner alone.

Figures on extracted wires
--------------------------

======  ===========  =========  ==========  =========
corner  setup ps     TNS ps     hold ps     hold TNS
======  ===========  =========  ==========  =========
SS      +16.8        0          +25.1       0
TT      +222.0       0          +15.7       0
FF      +307.8       0          +9.0        0
======  ===========  =========  ==========  =========

29,497 cells (taps and fillers aside), 4,458.3 um2 of cells, no slew, load
or fanout violations at any corner.

The outline follows the netlist: with 3.6 um2 more cells than before, the
floorplan made the die one site wider, 135.162 x 112.860 um.
