Top: routing the spine
======================

Runs t1 to t10 take the top (51,700 placed cells of its own, six engines
by their views, four SRAMs in the spine; die 442 x 294 um, spine 55 um)
from placement through ``flow/route.tcl``.

Cause
-----

The spine carries the buses between the outer engines and the centre,
where ingress and writer sit. The SRAMs (16.7 x 42 um, M1 to M4 blocked)
stood either side of the centre, right in those buses' way; over them only
M6 runs east-west, and over the engines only M7, which runs north-south.

.. code-block:: text

   t1:  [WARNING GRT-1285] 3476 nets must cross the edge of the area from
        (180.1, 90.6) to (261.6, 202.9) um, but at these settings the router
        counts 3026 tracks across it ... Macros there: u_codes.u_bank_1.u_macro,
        u_codes.u_bank_2.u_macro, u_engine_1 and 1 more.
        [ERROR GRT-0116] Global routing finished with congestion.

The engine's abstract, written with the default bloat, left gaps between
its shapes on M2 to M6, and the global router counted them as room; it is
now written with ``-bloat_occupied_layers``, so that the top routes over the
engines on M7 alone.

Two more faults showed once the spine routed:

* the middle engines stood 24 nm off the M5 track grid (their step was a
  whole number of sites, not of tracks), and detailed routing stopped with
  DRT-0073 on 1,130 of their pins; engines now stand on multiples of
  0.432 um, both grids at once;
* the scan ports of engines 2 and 5 came from the west edge, some 400 um
  away. The engine's timing model checks its scan inputs in func mode too,
  and those paths missed setup by 45 ps; their ports are now on the east
  edge.

Runs
----

Setup is the worst slack at SS, on global routes after repair unless
marked; overflow is GRT's count of tracks over capacity.

====  ========================================  =========  ========  =======
run   floorplan, settings                       setup ps   overflow  markers
====  ========================================  =========  ========  =======
t1    as accepted, default abstract, adj 0.25   (stopped)  GRT-0116  --
t2    t1, adj 0.10                              -404 [a]   23,990    --
t3    t1, adj 0.0                               -340 [a]   9,520     --
t4    occupied-layer abstract                   -359 [a]   78,932    --
t5    t4, SRAM pairs at both spine ends         -45 [a]    2,032     --
t6    t5, adj 0.15                              -40 [a]    103 [b]   --
t8    t6 in the flow                            -45.5      0 [b]     gate
t9    both pairs at the west end, scan east     +36.4      0 [b]     DRT-0073
t10   t9, engines on the 0.432 um grid          -6.4       0 [b]     6,348
t11   t5 + scan east + 0.432 grid, adj 0.15     +19.7      0 [b]     0
====  ========================================  =========  ========  =======

[a] before repair. [b] GRT-9010: some gcell edges over the capacity left
by the adjustment, all with free tracks.

t8 stopped at the route gate (``route_gate_wns``, -20 ps): the scan paths
above and 105 paths from the code logic into the east SRAM pair
(``u_codes.u_bank_3.u_macro/wd_in[27]``, -49.5 ps). t10 left 6,348 markers
in 320 s over x = 60 to 100 um, where the buses from engines 0 and 3 crowd
over the second pair; a lower placement density (0.45) with 14 um between
the pairs overflowed in global routing. t11 routed clean in 51 s: setup
+28.4 ps at SS, hold +9.1 ps at FF on extracted wires, 67,866 cells.

The floorplan now puts one SRAM pair at each end of the spine, the engines
on the 0.432 um grid and the eastern engines' scan ports on the east edge;
the top's global-route adjustment is 0.15.

In the flow (``make top``), run t13 with the engine of run e15 and
``scan_mode`` timed free: global route without overflow, setup -27.7 ps
before repair and +25.6 ps after it, 0 markers in 28 s of detailed
routing; on extracted wires setup +42.5 ps at SS, hold +9.0 ps at FF,
67,689 cells, 9,337.8 um2; GDS with the engine's GDS merged.
