Top static drop fed from a bump array
=====================================

The plan feeds the top's M8 and M9 mesh at points that model the SoC's bump
array. The specification gives no bump map, and both the sign-off command
(without ``power.sources``) and the project's own drop check (``make
ir-top``) feed each rail over its M9 straps, the block's supply pins, along
their whole length: the top's share of the drop is then counted from its
pins, with the SoC holding them at the supply. That is the best case for the
top. These runs measure what the top's share reads when only bump sites feed
the straps.

Command
-------

The own check took two settings (``scripts/ir_top.tcl``): ``IR_BUMP_PITCH``
and ``IR_BUMP_SIZE``. With a pitch, the pins give way to feed boxes where a
square bump of the given size lies over one of its rail's M9 straps, on an
array of that pitch centred on the die, ``VDD`` and ``VSS`` alternating as
on a chequerboard; a bump that lies over none of its straps, a size not
below the pitch, or a die with no site fails the run. Everything else is as
in ``make ir-top`` (engines at 96.5 mW spread along their M6 pins, SRAMs at
their Liberty power and 1.6 mW, the top's cells at default activity with
their extracted wires, TT, 0.7 V, M8 and M9 at 0.4 ohm a square):

::

   make ir-top THREADS=4 IR_BUMP_PITCH=30 IR_OUT=/var/cache/kwle/bumps/p30

on the final top of the clean sign-off build of b5b1cdc (run st7's
layout), four threads, about ten minutes and 4 GB a run, three side by side.

``make ir-top-bumps`` runs the 30 um case (``IR_BUMP_MODEL_PITCH``,
``IR_BUMP_MODEL_SIZE``) and is a step of ``make signoff``.

Results
-------

======  ========  =========  ==============  ==============  ===============  ======
run     pitch um  bump um    bumps VDD/VSS   VDD             VSS              result
======  ========  =========  ==============  ==============  ===============  ======
ir-top  straps    --         73/74 straps    1.289%          1.220%           pass
ib1     20        10         173/172         1.426%          1.309%           pass
ib2     25        10         93/94           1.548%          1.414%           FAIL
ib3     30        16         67/68           1.521%          1.422%           FAIL
ib4     30        10         67/68           1.702%          1.597%           FAIL
ib5     45        10         31/32           2.361%          2.365%           FAIL
ib6     60        10         17/18           3.735%          3.581%           FAIL
ib7     10        12         --              --              --               FAIL
======  ========  =========  ==============  ==============  ===============  ======

ib7 is a bad input (a bump larger than the pitch): the script stops with
"IR_BUMP_SIZE 12 is not below IR_BUMP_PITCH 10".

Where the drop builds up, read from each run's ``ir_top.txt`` and voltage
files:

* Up to 30 um the worst point lies in the spine, below the north row. With
  the straps held it is at (275.8, 156.9) um on VDD, 9.02 mV; at 20 um
  there too, 9.98 mV; at 25 and 30 um at (228.8, 172.0) um, in the
  code-building region (instance ``_052596_``), 10.84 and 11.91 mV. The
  spine's cells draw their current through the spine's own grid (M1 and M2
  rails, M5 straps every 5.4 um, M6 and M7) before the mesh; the bump array
  adds the mesh's lateral drop to the nearest bump on top.
* The engines' pins read 3.9 mV with the straps held, 4.8 mV at 20 um, 7.2 at 25, 7.6 at 30, 15.5 at 45
  and 26.1 mV at 60 um (VDD). At 60 um the worst point is the south-east
  engine's pin in the die's corner, (431.7, 7.4) um, farthest from a bump.
* The mesh is already the layers' widest straps at the wide-metal spacing
  (2.0 um every 6.0 um, 67% of M8 and of M9), so its sheet can not get
  thicker. Each rail has a third of each layer, so its half of the mesh is
  roughly 1.2 ohm a square in each direction (an estimate from the strap
  widths, not a solver figure), and the block draws about 4.8 W/mm2
  (sign-off's 619 mW on 0.130 mm2).

Trial: a lower placement density
---------------------------------

Run tr1 took the top through the whole flow again in a scratch build with
the placement's target density at 0.60 in place of 0.75 (``make top
TOP_PLACE_DENSITY=0.60 THREADS=4`` in a scratch clone of 2dae59f; not
committed as a setting). It routed and met timing (final SS setup +21.4 ps
against +28.8, FF hold +4.2 ps against +10.3, 55,403 cells against
54,562), but the drop rose:

.. code-block:: text

   straps held:  FAIL drop/VDD: 1.559 % (at most 1.5), 10.91 mV at FILLER_596_5636 (304.9380, 161.7300)
                 FAIL drop/VSS: 1.593 % (at most 1.5), 11.15 mV at _054130_ (304.3980, 162.0000)
   30 um bumps:  FAIL drop/VDD: 1.838 % (at most 1.5), 12.86 mV at FILLER_596_5636 (304.9380, 161.7300)
                 FAIL drop/VSS: 1.882 % (at most 1.5), 13.17 mV at _054130_ (304.3980, 162.0000)

The lower density spread the spine as a whole (the fullest 20 x 20 um
window fell from 2,078 cells to 1,915, the next from 2,062 to 1,665), but
the code builder gathered elsewhere: the 20 x 20 um window round the new
worst point holds 1,763 cells, 268 of them named registers of ``u_codes``,
against 1,332 and 166 round the old one. A density setting for the whole
top does not reach the cause; a limit on the code builder's own region
(a partial blockage or padding of its cells) would, and was not tried.

Diagnosis and what was not done
-------------------------------

The top's share of 1.5% holds with the straps held along their length, and
with bumps of 10 um on a chequerboard of 20 um; it is missed from about
22 um on. With the plan's feed points, the fix at the cause is the spine's
own drop at the code builder: spreading that region (a partial blockage
over it or padding of its cells; a lower density for the whole top, run
tr1, moved the cluster and raised the drop) or a denser grid below M7 over the
spine, both of them changes of the frozen top's layout, which were not
made. The own check keeps its strap feed, as sign-off's does; the 30 um
case stands as ``make ir-top-bumps`` in ``make signoff`` and fails, and
signoff/pending lists it (``top_ir_bumps``). The integration notes give the
SoC the condition under which the top's figure holds.

Not measured: the SoC's own grid and package above the bumps, bump
resistance, dynamic drop, and the ECO's top (its layout and power are the
frozen top's within 0.2%).

Picture: ``runs/pictures/kwle_top_drop_VDD_bumps30.svg``
(``scripts/drop_picture.py`` on run ib4's ``VDD.voltage.csv``).

Later
-----

Commit ``9e8e122`` made the fix at the cause, a denser grid below M7 over
the spine, and fed sign-off itself at the same bump array; the open item
``top_ir_bumps`` was dropped (runs/top_ir_spine_grid.rst).
