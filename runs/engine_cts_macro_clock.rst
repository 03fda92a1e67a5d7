Engine clock tree: SRAM and register-file clock pins
====================================================

Runs e1 and e2, ``flow/cts.tcl`` on the engine's placement (21,985 cells
from synthesis, 5,735 registers, 15 macros on the root clock net), at SS
and FF, hold margin 10 ps, skew bound 25 ps.

Cause
-----

The macros' clock pins are taken off the clock before the tree is built.
In e1 they were then joined to the nearest leaf net of the register tree.
Each pin loads 25 fF (a register's clock pin about 0.5 fF), and a leaf
buffer took up to four of them over 15 um of wire. Those leaves slowed, and
the macros were clocked some 70 ps after the registers that feed them: hold
at their inputs then needed padding, on top of the scan shift paths.

.. code-block:: text

   e1:  Latency 204.0 - 214.2 ps, skew 10.1 ps (registers, SS)
        287.39 network latency u_stats.u_blue.u_macro/rclk
        Inserted 4003 hold buffers.

Fix
---

Each macro gets a buffer of its own (``BUFx8``, ``flow/closing.tcl``), fed
from the net that feeds the leaf buffer nearest to its clock pins and placed
beside them (``hang_macro_clock_pins`` in ``flow/macros.tcl``). The macros
now sit one leaf stage deep, like the registers.

.. code-block:: text

   e2:  246.52 network latency u_stats.u_lencache.u_macro/rclk
        222.77 source latency u_inbuf.filled[0]$_SDFF_PP0_/CLK ^
        Inserted 3014 hold buffers.

Figures after the tree and its repair (estimated wires)
-------------------------------------------------------

===  ==============  ===========  ==========  ========  =============
run  macro clocks    setup SS ps  hold FF ps  cells     cell area um2
===  ==============  ===========  ==========  ========  =============
e1   on leaf nets    -0.3         9.9         28,415    4,373.0
e2   own buffers     +17.5        9.3         27,203    4,276.1
===  ==============  ===========  ==========  ========  =============

Of the hold buffers, about 1,230 pad the scan shift paths (QN into the
next SI) and 1,140 register-to-register D inputs at FF. The layout stages
time ``scan_en`` free, so that the shift paths get their hold repair here.
