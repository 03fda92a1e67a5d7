Top static drop: the spine's grid and the bump feed
===================================================

Before
------

Frozen top of commit ``b5b1cdc`` (run st9's layout, built again from a clean
checkout of ``2dae59f``). The project's own drop check with the mesh fed
from the modelled bump array (``make ir-top-bumps``: 10 um bumps on a 30 um
chequerboard, engines' current spread along their pins, the top's cells at
default activity; runs, "Top static drop fed from a bump array"):

.. code-block:: text

   FAIL drop/VDD: 1.702 % (at most 1.5), 11.91 mV at _052596_ (228.7980, 171.9900)
   FAIL drop/VSS: 1.597 % (at most 1.5)

Sign-off fed the M9 straps along their whole length (no ``power.sources``),
and read the engines' points at up to 3.62% on VDD.

Diagnosis
---------

The worst points lay in the spine's code-building region, whose cells draw
their current through the M1 and M2 rails, the M5 straps (every 5.4 um), the
M6 straps (every 5.4 um) and M7 before the mesh. The bump array adds the
mesh's lateral drop on top. To find which layer of the spine's grid
matters, the routed top's grid was redrawn in scratch copies of its database
(the power grid ripped up and built again with other settings, the signal
routing and placement kept, M7 corridors taken out so that no strap was
cut) and the own check run on each, four threads, about ten minutes a run:

======  ==================================  ===============  ===============
run     grid                                VDD              VSS
======  ==================================  ===============  ===============
wi0     as built (control)                  1.702%           1.597%
wi1     M7 pairs centred on the engines     1.667%           1.618%
wi2     wi1 and M5 every 2.7 um             1.298%           1.198%
wi3     wi2 and M6 every 2.7 um             1.027%           1.065%
======  ==================================  ===============  ===============

wi0 gave ib4's figures, so the redrawn grid stands for the built one. Halving the M5 pitch
took 0.37 points off and halving M6 too another 0.27: the spine's grid below
M7, not the mesh, held most of the drop.

For sign-off's own model, the check was run on wi2 with the bump array's
feed points given as ``power.sources`` (``signoff run signoff/kwle_top.toml
--only power,ir``, run wso1): the top's own cells read at most 8.75 mV on
VDD (1.249%) and 7.88 mV on VSS (1.125%), and the engines' points 11.0 to
15.7 mV on VDD (2.25% at ``u_engine_3``), against 25.4 mV before. In the
check's ``ir/VDD.current.csv`` each of the engines' M6 pins still carries its
whole share from its centre to the via under the M7 strap of its net, now
0.39 um away (126 segments on VDD, 5.6 mA on average, up to 11.4 mA), and
all of an engine's current rises through the one M7 strap pair over its
centre line, so the top's cells below that line at the die's south edge read
the highest of the top's cells.

Fix
---

* ``flow/pdn_top.tcl``: M5 and M6 straps every 2.7 um in place of 5.4 um
  (the core grid: the spine, the channels and the die's margins; the engines
  are not under it).
* ``flow/settings.tcl``: the M7 strap pairs every 10.4914 um, a fourteenth
  of the engines' step of 146.88 um, with an offset that puts a pair's middle
  on each engine's centre line; the corridors follow the straps' gaps and
  still block a third of the M7 tracks over each engine column and across
  the die (704 of 2,112 tracks over each column, 2,305 of 6,915 across the
  die). ``pdn_top.tcl`` now stops when an engine has no M7 strap of either
  net within 0.42 um of its centre line: with the old offset of 2.0 um on
  the new pitch it stopped with "u_engine_0: no M7 VSS strap within 0.42 um
  of its centre line at 73.629 um".
* ``signoff/kwle_top.sources.toml``, included by both top configurations:
  the bump array's feed points, 402 on ``VDD`` and 816 on ``VSS`` (points
  every 2 um on the M9 straps' centre lines under each bump), written by
  ``scripts/bump_sources.py`` from the final DEF (``make bump-sources``);
  ``make check-sources`` fails when the committed file differs from what the
  final DEFs give. Sign-off now judges the plan's feed.
* The strap-fed own check (``make ir-top``) leaves ``make signoff``; the own
  checks of the frozen and the ECO's top take the bump feed.

Trials
------

Both routed in a scratch build that kept the frozen engine and the top's
synthesis and redid the top from its floorplan (four threads, about five
minutes to GDS):

===  =====================  ========  ========  ======  ===========================  ==================================
run  grid                   SS setup  FF hold   cells   own check, bumps, VDD / VSS  sign-off, top cells / engines, VDD
===  =====================  ========  ========  ======  ===========================  ==================================
st9  as frozen at b5b1cdc   +36.7 ps  +9.5 ps   54,562  1.702% / 1.597%              --
tr2  M7 centred, M5 2.7 um  +50.0 ps  +10.1 ps  53,455  1.419% / 1.615%              1.245% / 2.25%
tr3  tr2 and M6 2.7 um      +26.4 ps  +10.6 ps  53,247  1.025% / 1.060%              1.286% / 2.25%
===  =====================  ========  ========  ======  ===========================  ==================================

Both routed with no marker. tr2 moved the spine's densest cluster to
(274.7, 155.0) um, where the own check read 1.615% on VSS; tr3 holds it at
1.06% and was kept, for 24 ps of setup (still +26.4 ps at SS) and more
global-route congestion (662 gcell edges over their adjusted capacity by
669 tracks, against 219 by 221, all with free tracks). In tr3's sign-off run
(``--only power,ir,slack,electrical,grid,routing``) power, grid, slack,
electrical and routing passed.

After
-----

Run st10, ``make signoff`` from a clean checkout of ``9e8e122``
(runs/signoff_clean_9e8e122.rst); its top DEF equals tr3's:

.. code-block:: text

   OPEN  ir           0 of 2 items passed, 1115 s
           fail drop/VDD: 2.2459 % (at most 1.5), 15.7 mV at u_engine_3 (73.667, 63.91)
           fail drop/VSS: 2.0696 % (at most 1.5), 14.5 mV at u_engine_1 (220.547, 230.468)
           note: static, with ideal supplies: VDD at the 402 points of power.sources; VSS at the 816 points of power.sources
   == ir-top-bumps
   pass drop/VDD: 1.025 % (at most 1.5), 7.18 mV at _054128_ (274.6440, 156.3300), 863153 terminals
   pass drop/VSS: 1.060 % (at most 1.5), 7.42 mV at FILLER_574_5067 (274.2120, 155.5200), 863153 terminals

In the same sign-off run the top's own cells read at most 1.286% on VDD and
1.166% on VSS; the engines' points, 1.57% to 2.25% on VDD, are the one open
item, a row of signoff/pending whose reason starts with 'tool:'. The own
check with the straps held whole (``make ir-top``, no longer a step of
``make signoff``) read 0.710% and 0.667% on tr3's layout.

Pictures: ``runs/pictures/kwle_top_drop_VDD.svg`` and
``kwle_top_drop_VSS.svg`` (``make picture-drop-top`` on st10's voltages; the
PNG of the VDD drawing converted with ImageMagick's own SVG renderer).

The command's feed of an engine, modelled in the own check
-----------------------------------------------------------

Run ip1 put the command's model of an engine's current into the project's
own drop check: the same layout (the clean build of run st11), the same
bump feed, each engine at 96.5 mW, and only the engines' taps changed, one
at the centre of each M6 pin shape (264 taps) in place of one every 5.4 um
along it (``IR_TAP_PITCH`` longer than any pin):

::

   make ir-top THREADS=4 IR_TAP_PITCH=1000 IR_BUMP_PITCH=30 IR_BUMP_SIZE=10 IR_OUT=...

.. code-block:: text

   engine_pins/VDD: 2.096 %, 14.67 mV
   engine_pins/VSS: 2.085 %, 14.60 mV
   FAIL drop/VDD: 2.096 % (at most 1.5), 14.67 mV at ir_tap_u_engine_5_VDD_21 (367.3890, 7.3770)
   FAIL drop/VSS: 2.085 % (at most 1.5), 14.60 mV at ir_tap_u_engine_1_VSS_21 (220.5090, 287.0370)

=========================================  ==============  ==============
engines' current                           VDD             VSS
=========================================  ==============  ==============
sign-off, at each pin's centre (st11)      2.246%          2.070%
own check, at each pin's centre (ip1)      2.096%          2.085%
own check, every 5.4 um along each pin     1.025%          1.060%
=========================================  ==============  ==============

With the same grid, feed and power, where the engines' current enters
takes the own check from 1.03% to 2.10% on VDD and from 1.06% to 2.09% on
VSS, within 0.15 points of sign-off's own figures; the rest of the two
models (resistances, the top's cells, the feed points against feed boxes)
differs by less than that. The pending rows ``kwle_top:ir`` and
``kwle_top_eco:ir`` give these figures.
