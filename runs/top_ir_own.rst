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

   make ir-top IR_OUT=/var/cache/kwle/ir_top/final2

It reads ``build/kwle_top/final/kwle_top.def`` (``TOP_LAYOUT``), the
engine's abstract and the TT views, writes ``ir_top.txt``, ``power.txt`` and
``VDD.voltage.csv``/``VSS.voltage.csv`` (each instance terminal) into
``IR_OUT``, and fails on a drop above the limit, on a missing input, on a
voltage file line that does not parse, on a report without both rails, or
on a non-zero exit. About seven minutes and 4 GB; four threads at most.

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
  extraction rules' 8.4e-3 and 8.9e-3, 11 to 16% less.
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
  rules and read back as SPEF. Cells and SRAM Liberty power: 112.0 mW
  (85.1 mW without the wires).
- Total per rail: 579 + 112.0 + 6.4 = 697.4 mW, about 1.0 A. The grid
  analysis prints 685 mW, since it lists each SRAM at the added 1.6 mW
  alone, but draws the current of both.

Results
-------

======================================  ============  ============  ======
run                                     VDD           VSS           result
======================================  ============  ============  ======
final2: as above                        3.319%,       2.614%,       FAIL
                                        23.24 mV      18.29 mV
  of which at the engines' pins         1.579%,       1.315%,
                                        11.05 mV      9.21 mV
run1: as above, wires not counted       2.856%,       2.249%,       FAIL
                                        19.99 mV      15.74 mV
x10: engines at 965 mW (bad input),     15.79%,       13.14%,       FAIL
wires not counted                       110.50 mV     91.99 mV
diag: engines at 1 uW, wires not        2.617%,       2.104%,       FAIL
counted                                 18.32 mV      14.72 mV
limit5: run1 with IR_LIMIT_PCT=5        2.856%        2.249%        pass
missing: TOP_LAYOUT that does not       --            --            FAIL
exist
======================================  ============  ============  ======

Each run's files are in a folder of its name under /var/cache/kwle/ir_top;
run1, x10 and diag ran the script directly with the same settings as the
make target and IR_ENGINE_MW for the engines. Runs run1, x10, diag and
limit5 were made before the script read the
extracted wires back (extraction alone does not reach the power report);
their cell power is 85.1 mW. The bad input and the pass with a wider limit
show that the check reads its figures and can pass; final2 is the result.

The top fails its share on both rails. The worst point is in the spine, at
about (236, 173) on VDD and (241, 167) on VSS: the code-building logic
there (``u_codes.u_table``) packs about 8,100 cells, 995 of them scan
flops, into 40 x 36 um under the north row, against about 2,100 in a
window of the same size further east. With the engines drawing almost
nothing the drop there is still 2.6% on VDD (diag), so it comes from the
spine's own current through its local grid (M1 and M2 rails, M5 straps
every 5.4 um, M6 and M7 to the M8 and M9 mesh), and that grid is the same
along the spine. Over the engines the drop at their pins is 7 to 9 mV, and
11 mV at the south-east engine's east edge, so the engines alone would use
1.58% of the 1.5% that the top holds on VDD.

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
- The register files are inside the engines and inside their 96.5 mW;
  the limits' 1.1 and 0.7 mW for them are not added again at the top.
