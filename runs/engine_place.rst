Engine synthesis and placement
==============================

Run p1: ``make place-engine`` and ``make check-engine`` on the first
complete engine RTL, WAYS = 4, four threads. Synthesis took 13 s and the
layout stages 42 s.

Synthesis gave 21,985 cells (5,735 registers) and 3,401 um2 of cells against
the planned 22,000, so ``WAYS`` stays at 4. None of the cells that the kit
update bans is used; SLVT is 3.5% of the cells (769), and every register is
LVT.

.. code-block:: text

   cells 21985
   cell_area_um2 3401.0
   slvt_share_pct 3.5 (limit 28)
   banned_cells 0

Floorplan
---------

The outline comes from the synthesized area with the macros placed. The
eight 256x64 SRAMs in four facing pairs need 128.3 um of width at least; the
cells (3,401 um2), the scan flops' extra area (418 um2) and the taps at 53%
of the area left by the macros give a core of 134.0 x 111.8 um and a die of
135.1 x 112.9 um, against the plan's estimate of 130 x 108 um.

Placement
---------

With ideal clocks at SS, scan flops, 5% derates and 30 ps of uncertainty, no
endpoint misses; the worst slack is +42.4 ps, on the chooser's path from the
open copy's length to the token's distance (about 20 cell levels). The
placed engine has 23,899 cells, 54.7% utilization by the specification's
definition, and a global-placement overflow of 0.098. The floorplan check
passes all 24 of its items.

Not run here: clock tree, routing and hold, which runs e1 to e10 cover.
