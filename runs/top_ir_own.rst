Top static drop, own check
==========================

Sign-off cannot judge the top's static drop yet: the top's configuration
names the register files ``fakeregfile_128x64`` and ``fakeregfile_64x64``
in its power table, they sit inside the hardened engines, and ``ir`` stops
on them before it solves. That item stays open. Until then ``make ir-top``
solves each rail of the final top layout in OpenROAD's own grid analysis
(``scripts/ir_top.tcl``) and holds the worst drop to the top's share of
1.5% of the supply.

Command
-------

::

   make ir-top IR_OUT=/var/cache/kwle/ir_top/final THREADS=2

It reads ``build/kwle_top/final/kwle_top.def`` (``TOP_LAYOUT``), the
engine's abstract and the TT views, writes ``ir_top.txt``, ``power.txt`` and
``VDD.voltage.csv``/``VSS.voltage.csv`` (each instance terminal) into
``IR_OUT``, and fails on a drop above the limit, on a missing input, on a
voltage file line that does not parse, on a report without both rails, or
on a non-zero exit. About six minutes and 4 GB; four threads at most.

The final database was written by a newer OpenROAD than the installed one
(schema 0.139 against 0.129) and cannot be read by it, so the check reads
the final DEF with the kit's LEFs and the engine's abstract.

Model
-----

- Supply 0.7 V (the TT Liberty's nominal voltage), at TT, 25 C.
- Resistances: the platform's ``setRC.tcl`` for M1 to M7 and V1 to V8, and
  ``set_layer_rc -resistance 0.01`` for M8 and M9 as sign-off takes them:
  0.01 kohm/um at the 40 nm minimum width, which the grid analysis reads as
  0.4 ohm a square. The flow's own ``timing_setup`` gives M8 and M9 the
  extraction rules' 8.4e-3 and 8.9e-3, about 10 to 16% less.
- Feed points: the top's grid script defines no bump sites, so each net is
  fed, as sign-off feeds it, at its block pins: the 21 M9 straps of each
  net over their whole length.
- Engines: 96.5 mW each, the engine's sign-off power at the workload (run
  s3). Each engine's current is drawn by taps on its M6 supply pins, one
  every 5.4 um along each pin, each drawing its share by length, so the
  current is spread over the pins as the engine's own grid spreads it. The
  engine's timing view has no power of its own; the script fails if it
  has. Put on the engine instance itself, the current enters at the centre
  of each pin and runs along the engine's M6 to the top's M7 straps: that
  read 5.97% on VDD, nearly all of it in the engine's own M6.
- SRAMs: each of the four ``fakeram_256x64`` gets 1.6 mW, as the limits
  state, on top of its Liberty power at the default activity (about 3.0 mW
  each). Sign-off adds the figure the same way.
- Top cells: ``report_power`` at TT with OpenSTA's default activity, 0.1
  transitions a clock cycle at every input with a duty of 0.5, propagated
  through the logic, clocks at the SDC's periods in func mode (scan enable
  held low), and wires extracted from the routed layout with the kit's
  rules. Cells and SRAM Liberty power: 85.1 mW.
- Total per rail: 664.6 mW, about 0.95 A.

Results
-------

==================================  ============  ============  ======
run                                 VDD           VSS           result
==================================  ============  ============  ======
as above                            2.856%,       2.249%,       FAIL
                                    19.99 mV      15.74 mV
  of which at the engines' pins     1.58%,        1.31%,
                                    11.05 mV      9.20 mV
engines at 965 mW (bad input)       15.79%,       13.14%,       FAIL
                                    110.50 mV     91.99 mV
engines at 1 uW (diagnosis)         2.617%,       2.104%,       FAIL
                                    18.32 mV      14.72 mV
same as above, limit 5%             see below                   see below
layout file missing                 --            --            FAIL
==================================  ============  ============  ======

The top fails its share on both rails. The worst point is in the spine, at
about (235, 173) on VDD and (241, 167) on VSS: the code-building logic
there (``u_codes.u_table``) packs about 8,100 cells, 995 of them scan
flops, into 40 x 36 um under the north row, against about 2,100 in a
window of the same size further east. With the engines drawing almost
nothing the drop there is still 2.6% on VDD, so it comes from the spine's
own current through its local grid (M1 and M2 rails, M5 straps every
5.4 um, M6 and M7 to the M8 and M9 mesh), which is the same across the
spine. Over the engines the drop at their pins is 7 to 9 mV, and 11 mV on
the east column's south-east corner, so the engines alone would use 1.6%
of the 1.5% that the top holds.

What is left out
----------------

- The spine's power is at default activity, not at the workload. The
  workload's activity of the top's cells would come from sign-off's power
  step; it may be lower or higher in the dense region.
- No bump model: feeding every M9 strap over its whole length is the
  optimistic case, and the specification's bump array would read more.
  Bump sites are not defined in the grid script.
- The engines' drop inside themselves (0.91% at sign-off) is not added;
  the budget adds it to the top's share.
- Static drop only: no current density, no dynamic drop, no decap.
- The SRAMs' and register files' own power is the limits' figure, and
  the register files are inside the engines' 96.5 mW.
