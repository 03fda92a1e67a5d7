Kit update: change report
=========================

This report is for the chip team that integrates Kerman-WLE. It states what
the late kit update changed, how both levels were brought under it, what came
out, and what was not checked. The tables are generated from the build's
outputs; the text gives no figure of its own.

The update
----------

The update bans every SLVT flop, latch and clock gate, and every AOI and OAI
cell with a three-input AND or OR group (the specification, section Power and
Vt). It also raises the capacitance of M1 to M7 by 10%. Resistance, M8, M9
and the vias stay as they were.

Nothing of the update is copied into the repository. ``make kit-update``
derives it at build time from the installed kit:

- the banned cells, from each output pin's function in the Liberty of every
  flavour, and checked against the list that synthesis and repair read;
- the layer RC for the placement and routing estimates, with the capacitance
  of M1 to M7 and of the signal and clock wire estimates scaled;
- the extraction rules, with every coupling and fringe capacitance entry of
  M1 to M7 scaled.

The tables below give the banned cells by reason and flavour, the cells with
a three-input group that the update still allows, and each layer's
capacitance before and after.

The ECO
-------

The signed-off databases of both levels stay frozen. ``make eco`` works on a
copy of each, the engine first:

1. The copy is timed as signed off, with the kit's layer RC and rules.
2. It is timed again with the update's, before any change.
3. Each banned cell is replaced by an allowed cell of the same function and
   footprint. The frozen netlists were already built without the banned
   cells, as the specification requires.
4. Every cell of the frozen layout is locked. Repair then sizes cells where
   they stand and puts new cells in free sites. Neither setup nor hold repair
   moves a cell, and hold repair works only on the paths that miss.
5. The nets whose pins changed lose their wires and are routed again in one
   incremental route. The rest of the routing is kept.
6. Fill goes back in, and the result is timed with the update's rules.

The engine's abstract and timing models are then written again from its ECO
layout, with the update's rules. The top's ECO and its sign-off read those
views. ``make check-eco`` counts the cells added, removed, resized and moved
at each level against the frozen layout. Their sum must stay within 4% of the
frozen layout's cells, and no banned cell may remain. Sign-off runs on all
four configurations: both frozen levels, and both after the ECO with every
corner extracted with the update's rules. The flat timing of the top with the
six engines' netlists and parasitics is run on the frozen layouts and on the
ECO's.

At the engine the kit update's repair added one hold buffer; the top needed
no change. That is release 1.0.1.

The coupling repair (release 1.0.2)
-----------------------------------

Sign-off grounds each coupling capacitance once, and with it every path met
after the kit update. The project's coupling bound, flat timing with every
coupling capacitance doubled at SS, did not: the update's 10% more
capacitance took it from the frozen design's figures to far below them,
mostly on the top's long spine paths driven by small cells. Release 1.0.2
adds a second stage to the ECO of both levels, ``flow/coupling.tcl``, on the
kit update ECO's databases, the engine first. ``RELEASE=1.0.1`` builds the
kit update's ECO alone, and the same checkout rebuilds its layouts byte for
byte (``make layout-digest``).

1. The nets to work on come from the failing paths of the 1.0.1 ECO layouts
   in flat timing, since the worst paths cross the engines' boundary and
   neither level's session sees them whole. ``make coupling-nets`` derives
   the lists from sign-off's parasitics of those layouts and checks them
   against the committed ones in ``flow/coupling_nets``.
2. Each level is timed under a model of the bound: the update's extraction
   rules with their coupling column scaled, by a factor that gives the flat
   bound's slack on the 1.0.1 layouts' worst paths. At the engine, the
   ports on failing crossing paths take the budget that leaves them their
   flat slack; the top reads the engine's view written under the model.
3. Only the listed nets and their drivers may change, in rounds: threshold
   swaps first, which keep every wire, then sizes and buffers. A size that
   does not fit where its cell stands goes back, no start cell moves, and
   each round's changes are routed again, with double spacing for nets of a
   large coupling share where the router leaves no marker. A round stays
   only if its routed result gains.
4. Under the update's rules with coupling once, the limits, hold at the
   misses and setup up to the kit update ECO's own slack are repaired. These
   changes form a class of their own.
5. ``make coupling-bound``, a step of ``make signoff``, compares the bound
   with the frozen design's figures in each mode, on every net and on data
   nets alone, and fails on a miss.

The late launch leaf of ``u_ingress.skid_valid`` stays as it is: correcting
it would meet the worst figure without repairing a coupled net, and it
belongs to release 1.1's clock-tree work. The tables give the changes by
stage and class, the moves, the paths served and the bound against its
targets. The hand-off of the design after the ECO is described in the
Integration notes, section Hand-off views.

.. include:: eco_tables.rst

Not checked
-----------

- Crosstalk. No run here analyses it. Coupling counts as plain load, so
  delay shifts and glitches caused by switching neighbours are not judged.
  The coupling repair works to a bound only (every coupling capacitance
  doubled at SS and left out at FF, no timing windows), whose figures the
  tables give; how much of it a real alignment of neighbours would leave was
  not measured.
- The SRAMs and register files. Their timing views are typical only, so
  paths through them at SS and FF are estimates, as sign-off's notes in the
  tables say. The update leaves their own views unchanged.
- The engines' points in the top's static drop. Sign-off feeds the top's mesh
  at the modelled bump array, and puts each engine's current at the centre of
  each of its supply pins, so its figure at the engines' points is not the
  engines' own drop. Since release 1.0.1 each engine enters at its specified
  macro power (31.9 mW after the ECO, where the kit's placeholder memory
  views gave 96.6 mW), and that figure passes: 0.75% on ``VDD`` and 0.69% on
  ``VSS`` after the ECO, against the top's 1.5%. The project's own drop check
  of the top, with the same bump feed and each engine's current spread along
  its pins at the engine's sign-off power, reads 0.99% and 1.02%. It solves
  with the kit's resistances and a default activity for the top's own cells,
  not sign-off's workload.
- Macro power. The SRAMs and register files count the specification's
  assumed power, 1.6, 1.1 and 0.7 mW each, and no power of their own views;
  no memory compiler's figure stands behind it, so power and drop are
  estimates.
- The engines inside the top. The top's ECO and its sign-off time and trace
  each engine through its abstract and timing models, so their figures for
  paths into and out of an engine are estimates. The flat timing checks
  those paths through the engines' own netlists and parasitics, at SS and FF
  only.
- DRC and LVS as noted in the sign-off tables. The deck runs on a sample of
  windows. Markers in rules that the kit's own blocks also break are not
  judged. The kit has no LVS deck, so LVS traces metal and vias to the cells'
  pins and extracts no device.
