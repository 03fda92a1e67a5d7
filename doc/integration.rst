Integration notes
=================

These notes are for the chip team that places Kerman-WLE in the media
processor. Ports and registers are in the interface description; the design
and its floorplan are in the specification.

Clocks
------

``clk`` runs at 943 ps in functional mode and ``pclk`` at 5.0 ns. The
interface's rules hold for ``clk`` at 943 ps to 5 ns and ``pclk`` at 5 to 20 ns,
in any ratio and phase. The two are asynchronous, and every path between them is a synchronizer or data held
under a synchronized handshake, bounded to one ``clk`` period. In scan shift
both clocks come from the tester at 10 ns with ``scan_en`` at 1. The block's
clock latency and its input and output timing are in the Liberty views of the
top, one for each corner.

Resets
------

Both resets are asynchronous, active low, at least 16 ``clk`` cycles and 4
``pclk`` cycles long. The core reset must only be asserted while
``STATUS.IDLE`` is 1, or together with the reset of the NoC port and the read
DMA, because a burst that has been started cannot be completed once the reset
arrives. To restart the block alone, write ``CTRL.ABORT``, wait for ``IDLE``
and then reset it. ``scan_mode`` bypasses both reset synchronizers and must be
0 in functional mode.

Read DMA
--------

The DMA sends each pass as six interleaved sub-streams on one AXI4-Stream,
rotating through the bands one beat at a time and skipping bands that have
ended. Grouping beats of one band lowers the throughput, because a beat for
an engine without buffer space holds up the whole stream. Priming rows, the
band split and ``tlast`` are as the specification gives them. ``tkeep`` and
``tstrb`` are not present: every beat is eight whole pixels.

Write port
----------

The write manager issues INCR bursts of one to four 16-byte beats with a
single ID of 0, full strobes and ``awsize`` of 16 bytes, none crossing a 4 KB
boundary. ``awcache``, ``awprot`` and ``awqos`` come from ``AXI_ATTR``. Every
output word is written exactly once, so the memory image does not depend on
the order in which the NoC completes bursts. The NoC port is across the die:
the block budgets 470 ps of the period to it, outside the block.

Software sequence
-----------------

1. Write ``WIDTH``, ``HEIGHT``, ``OUT_ADDR_LO`` and ``_HI`` (16-byte aligned),
   ``LEAD_BITS``, ``LEAD_DATA0`` to ``3``, ``AXI_ATTR`` and ``IRQ_ENABLE``.
2. Write ``CTRL.START1`` and start the DMA's first pass.
3. On the pass-one interrupt, read ``CODED_BITS``, write the RIFF size into
   the file's first 16 bytes in memory and the VP8L chunk size, which lies in
   the lead-in, into ``LEAD_DATA``.
4. Write ``CTRL.START2`` and start the DMA's second pass.
5. On the done interrupt the file is complete.

The lead-in holds the bits of the RIFF, VP8L and transform headers that lie
beyond the last whole 16-byte word before ``OUT_ADDR``. For an image with no
transforms, the 20 bytes of RIFF and chunk header, the 5 bytes of VP8L header
and the transform-present bit give 201 bits: software writes the first 16
bytes itself and puts the remaining 73 bits into the lead-in.

Scan
----

There are 32 chains: 0 to 23 in the engines (four each, about 1,434 flops),
24 to 30 at the top on ``clk`` (about 1,490 flops) and 31 at the top on
``pclk`` (564 flops). The longest chain, about 1,490 flops, sets the shift
length. Scan-in and scan-out ports are on the west edge.

Floorplan and power
-------------------

The block's signal pins on the south edge (stream and write port) and the
west edge (APB, interrupt, scan, clocks and resets) are on M7 and M6. The
block uses M1 to M7 for signals and leaves one third of the M7 tracks free in
north-south corridors over the engines for the camera and display buses. M8
and M9 carry its power mesh, which the SoC's bump array feeds. The static drop
inside the block is at most 2.5% per rail, 1.0% of it inside an engine and
1.5% at the top.

No bump map is given, so the SoC's bump array is modelled as 10 um bumps on a
30 um chequerboard over the M9 straps, ``VDD`` and ``VSS`` alternating, ``VDD``
at the die's centre, and sign-off's drop check is fed at those bumps alone
(67 ``VDD`` and 68 ``VSS`` bumps; the feed points stand in the top's sign-off
configuration, written from its final DEF by ``make bump-sources``). With
that feed, at the workload's power, the top's own cells read at most 0.43% on
``VDD`` and 0.39% on ``VSS``, and the engines' points 0.74% and 0.68% (run
st12). Sign-off puts each engine's current into the top's grid at the centre
of each of the engine's M6 pins. The project's own drop check with the same
feed and each engine's current spread along its pins (``make
ir-top-bumps``, each engine at its sign-off power, the top's cells at default
activity, about 2.4 times their workload power) reads 0.99% on ``VDD`` and
1.01% on ``VSS``. A sparser bump array than the model's raises these figures
and is not analysed; the SoC's grid and package above the bumps, bump
resistance and dynamic drop are not analysed either.

Power
~~~~~

Sign-off's power in mW at TT on the workload run, at 943 ps (runs s10 and
st12):

======  =====  ==========  =============  ======  =======  ======
level   clock  sequential  combinational  macros  leakage  total
======  =====  ==========  =============  ======  =======  ======
engine  3.23   6.29        2.17           20.06   0.03     31.76
top     6.48   13.85       1.65           197.00  0.09     218.98
======  =====  ==========  =============  ======  =======  ======

The standard cells count at sign-off's workload activity (the top bench's
1440 x 24 screenshot job, the engine bench's workload band). The macros
count the specification's assumed power and nothing else: 1.6 mW for each
256x64 SRAM, 1.1 mW for each 128x64 and 0.7 mW for each 64x64 register file,
19.70 mW in an engine, and 0.36 mW of switching on their output nets. The
kit's views of these macros are placeholders whose clock pins carry a fixed
energy, so sign-off reads copies without their power groups
(``make macro-power-views``); timing reads the kit's views. At the top each
engine counts with its own sign-off power, so the top's macro figure is six
engines (190.55 mW), the top's four SRAMs (6.40 mW) and their outputs'
switching. After the ECO of release 1.0.2 the engine reads 31.95 mW and the
top 220.64 mW (runs se8 and ste8). No memory compiler's figures stand behind the macro
power, so these totals and the drop are estimates.

Hand-off views
--------------

``make handoff`` gathers the views of the current release, 1.2, into
``build/handoff_1_2``: both levels as laid out again with the engine's new
front, after their coupling stage (``make handoff-1-2``). Releases 1.1.1 and
1.0.3 are releases 1.1 and 1.0.2 with the top's writer and register file
mended by a logic ECO on their signed-off tops; their engines are those of
1.1 and 1.0.2. ``make RELEASE=1.1.1 handoff`` gathers release 1.1.1's views
into ``build/handoff_1_1_1`` and ``make RELEASE=1.0.3 handoff`` release
1.0.3's into ``build/handoff_1_0_3``. They take the place of releases 1.1 and
1.0.2, whose tops keep four faults of the writer and register file; the
views of those two still build from the same checkout (``make RELEASE=1.1
handoff`` into ``build/handoff_1_1``, and ``make RELEASE=1.0.2 handoff``,
which gathers the frozen design's two levels into ``build/handoff`` and
those after the kit update's ECO into ``build/handoff_eco``), as the start
of each ECO; ``RELEASE=1.0.1`` gives the kit update's ECO alone. The views
of one release must not be mixed with another's: the engine's abstract,
timing models and GDS of release 1.2 belong only with release 1.2's top,
whose engine input budget and clock plan they were built with, and the
engines of releases 1.1 and 1.2 code some images differently although their
outlines and pins are the same. Each ``MANIFEST.txt`` names the layouts its
files come from. Each level's folder:

======================  =======================================================
file                    view
======================  =======================================================
``LEVEL.gds``           layout; the top's holds the engines' layout. The kit has
                        no layout for the SRAMs and register files, which stay
                        empty cells in both
``LEVEL.lef``           abstract: size, pins, and every layer the level uses
                        blocked over its whole area, but for the top's M7
                        corridors
``LEVEL_SS.lib``,       timing model of one corner, each written in a session
``_TT.lib``,            with that corner alone
``_FF.lib``
``LEVEL.v``             netlist, without fill cells
``LEVEL_SS.spef``,      parasitics of one corner, with couplings
``_TT.spef``,
``_FF.spef``
======================  =======================================================

In releases 1.1 and 1.2 the engine's constraints give its data inputs a minimum input
delay of 40 ps, where release 1.0.2 had 0. The engine therefore pads its
input paths for hold only beyond what its top gives: each input is launched
from a spine register at least 43.9 ps (FF) and 95.1 ps (SS) after the
engine's own registers clock, with every coupling left out and the common
path's credit counted (``make input-budget``). Release 1.2's top gives its
engines 40.2 ps (FF) and 96.7 ps (SS) by the same measure (``make
input-budget-1-2``, run s20). An engine of release 1.1 or 1.2 placed under another top
needs the same.

A model written with several corners loaded gets the slow corner's clock to
output in its fast view, which hides hold misses one level up. The hand-off
therefore checks each level's three models (``scripts/check_views.py``):
every clock-to-output arc must be faster at FF than at TT and at SS, and the
hand-off stops if one is not. In the engine's frozen models the first
entries of the 404 clock-to-output tables run from 181.8 to 251.9 ps at FF,
231.3 to 330.9 ps at TT and 313.9 to 473.5 ps at SS; in the top's 498, from
228.2 to 581.7, 296.6 to 721.2 and 411.9 to 1011.7 ps.

The folder ``constraints`` beside them holds ``LEVEL_func.sdc`` and
``LEVEL_shift.sdc``, and ``MANIFEST.txt`` lists every file with its SHA-256,
what it is and the extraction it rests on. The engine's abstract and timing
models are the ones the top was built and timed with: the hand-off makes them
again from the engine's database and stops if they differ by a byte, or if the
top's build records name other engine views or another engine layout.

Each corner is extracted from the level's final database in a session of its
own, with the rules of the kit that the layout was closed under: the original
kit's rules for the frozen design (``build/handoff``), and the updated kit's,
with 10% more capacitance on M1 to M7, for the design after the ECO
(``build/handoff_eco``) and for release 1.1 (``build/handoff_1_1``). The kit gives one set of rules for all corners, so a
level's three SPEF files differ only in last digits. The timing models rest on
the same rules, extracted for timing without couplings. The GDS, abstracts,
netlists and constraints rest on no extraction.

The constraints are the block's SDC of each mode as the layout reads it behind
the clock tree, written back with every value resolved. Port delays count from
the clock pin of the register nearest the mean arrival of its clock
(``-reference_pin``), so the block's clock latency is not charged to the SoC's
side of a port. ``func`` holds ``scan_en`` and ``scan_mode`` at 0, ``shift``
at 1. Every input is driven by a ``BUFx4_ASAP7_75t_R``, named by cell alone so
that the library of any corner serves. The timing models leave that driver
out, so that the SoC's own driver counts once, and they leave out the path
exceptions given with ``-to`` or ``-through``, here the bounds between the two
clocks, so they may be tighter than the SDC on those paths.

Supplies
~~~~~~~~

There is one domain, ``VDD`` and ``VSS``. The top's supply pins are on M9:
straps 2.0 um wide running north to south over the whole block, a ``VDD`` and
a ``VSS`` strap 1.0 um apart in every 6.0 um. Below them M8 straps of the
same width and pitch run east to west, and M7 strap pairs 0.544 um wide, every
10.4914 um (a fourteenth of the engines' step), carry the supply down to the
engines and to the spine's M5 and M6 straps (every 2.7 um) and M1 and M2
rails; one pair stands centred on each engine's vertical centre line. An
engine's supply pins are M6 straps 0.288 um wide running east to west every
5.4 um, which the top's M7 straps meet through vias; the SRAMs' M4 supply
bars meet M5 straps. In the top's abstract the
signal pins are on M7 at the south edge (stream and write port) and on M6 at
the west edge (APB, interrupt, scan, clocks and resets); an engine's are on M5
at its spine edge.

M7 corridors
~~~~~~~~~~~~

The top leaves 42 north-south corridors of M7 free for the camera and display
buses, one in the middle of each gap between M7 strap pairs, every 10.4914 um,
3.10 to 3.55 um wide and over the whole height of the die. Together they hold
a third of the M7 tracks over each engine column and across the die, and no
pin of the top lies in them. The top's abstract leaves the 42 corridors open
on M7, taken from the M7 routing blockages of its final DEF, and blocks the
rest of the layer.

Scan and test ports
~~~~~~~~~~~~~~~~~~~

There are 32 chains from ``scan_in[31:0]`` to ``scan_out[31:0]``: 0 to 23 in
the engines, four in each, of about 1,434 flops; 24 to 30 at the top on
``clk``, of about 1,490 flops; 31 at the top on ``pclk``, of 564 flops. The
longest chain sets the shift length. ``scan_en`` selects shift. ``scan_mode``
puts the block in test, where the tester drives both resets straight past
their synchronizers. Both are 0 in functional mode. In shift both clocks come
from the tester at 10 ns.

Reset ports
~~~~~~~~~~~

``rst_n`` and ``presetn`` are asynchronous and active low, and must stay
asserted for at least 16 ``clk`` cycles and 4 ``pclk`` cycles (interface
description, Resets). The SDC bounds every path from either port to 943 ps,
with the clock latency ignored, and checks no hold from them.

Clocks and port budgets
~~~~~~~~~~~~~~~~~~~~~~~

``clk`` runs at 943 ps and ``pclk`` at 5.0 ns in ``func``, both at 10 ns in
``shift``, each with 30 ps of setup and 8 ps of hold uncertainty. Cell and net
delays carry derates of 5% either way, and the arcs of the SRAMs and register
files 10%, since their views are typical only. Paths between the two clocks
are bounded to 943 ps, without hold checks. Outside the block each port gets
the delay below at most, and 0 at least:

==============================  =====  =================================  ======
ports                           clock  outside the block                  load
==============================  =====  =================================  ======
``s_axis_*``                    clk    425 ps                             5 fF
``m_axi_*``                     clk    470 ps                             10 fF
``apb_*``, ``irq``              pclk   2.0 ns                             5 fF
``scan_in``, ``scan_out``       clk    10% of the period: 94.3 ps in      5 fF
0 to 30                                ``func``, 1.0 ns in ``shift``
``scan_in``, ``scan_out`` 31    pclk   10% of the period: 500 ps in       5 fF
                                       ``func``, 1.0 ns in ``shift``
==============================  =====  =================================  ======

The load applies to outputs (``s_axis_tready`` of the stream ports). The same
budgets hold in ``shift``. Sign-off checks the scan ports against 0 to 10% of
the period in every mode, and the other ports in ``shift`` against the figures
above. The engine's own constraints give 40% of the period outside it to the
top's slices in the spine.

Timing of the views
~~~~~~~~~~~~~~~~~~~

Worst slack of each level inside it, as its timing models were written, in
ps: the frozen design (``build/handoff``), from the hand-off of the clean
sign-off build of commit ``9e8e122`` (runs s8 and st10), and the design after
release 1.0.2's ECO (``build/handoff_eco``), from the hand-off of run s12's
build (runs se8 and ste8); the hand-off of run s14's build (commit
``349b893``) gave the same figures. All are estimates: the
SRAMs and register files are timed by typical-only views, and the top's
figures also rest on the engines' timing models and abstracts.

======  ======  ============  ===========  =========  ==========
design  corner  engine setup  engine hold  top setup  top hold
======  ======  ============  ===========  =========  ==========
frozen  SS      18.5          27.1         26.4       24.5
frozen  TT      223.1         17.4         195.4      11.3
frozen  FF      315.6         9.1          237.0      -2.1
1.0.2   SS      16.8          27.1         23.9       27.4
1.0.2   TT      217.8         17.9         190.9      13.3
1.0.2   FF      308.3         10.4         229.7      -0.5
1.0.3   SS      16.8          27.1         19.2       17.9
1.0.3   TT      217.8         17.9         164.3      9.1
1.0.3   FF      308.3         10.4         214.2      -0.2
1.1.1   SS      47.8          29.7         42.7       18.4
1.1.1   TT      238.1         17.5         179.8      17.7
1.1.1   FF      323.8         10.4         229.5      10.4
======  ======  ============  ===========  =========  ==========

Releases 1.0.3 and 1.1.1 come from hand-offs built on the development build
whose mended tops carry the digests of runs s22 and s21 (``make
RELEASE=1.0.3 handoff``, ``make RELEASE=1.1.1 handoff``). 1.0.3's top
reads -0.2 ps of hold at FF in its model session, as 1.0.2's read -0.5 ps;
its worst paths were not read one by one.

The model session times every input with an ideal transition, since the
model leaves out the SDC's driving cell, so an input's edge arrives about
10 ps sooner than behind the SDC's ``BUFx4_ASAP7_75t_R``, with which
sign-off meets hold at FF by 8.6 ps in the frozen top. The top's worst hold
in that session, -2.1 ps at FF in the frozen design (-0.5 ps after the ECO),
is carried by the model as a hold requirement on the port where it starts:
the SoC's driver and wire must give that input at least as much more than an
ideal edge at FF. ``make view-paths`` (and ``make view-paths-eco``) reports
the worst hold paths of each level in that same session
(``paths_FF_hold.txt`` in the hand-off's work folder). On the build of runs
s9 and st11 (a clean checkout whose layouts are those of commit
``9e8e122``) the top's worst, -2.1 ps frozen and -0.5 ps after the
ECO, is the path from ``scan_in[24]`` through two buffers into the scan input
of the first flop of its chain (``cfg_pass_q[0]``), timed with the scan
enable free; the next nine are the stream's data inputs into ``u_ingress``
at +1.7 ps and more frozen (+3.8 ps and more after the ECO). The engine's
worst in its view sessions is +9.1 ps frozen and +10.4 ps after the ECO.
``MANIFEST.txt`` gives these figures for each hand-off.

Open items
~~~~~~~~~~

Release 1.2 is signed off at both levels (run s20), releases 1.0.3 and
1.1.1 at both levels (runs s22 and s21), and release 1.0.2 frozen and after
its ECO (runs s12, st14, se8 and ste8). signoff/pending holds no row of
release 1.2. Releases 1.0.3 and 1.1.1 miss their coupling bounds (functional
worst -104.6 ps and -131.9 ps under every coupling doubled, against -83.4 ps
and -69.8 ps), a listed open item; their sign-off timing and hold are those
of releases 1.0.2 and 1.1 within 2 ps. Two targets of release 1.2 stay open,
neither a sign-off check:

* Throughput over whole content classes (specification, "Throughput"): on
  the model, an engine loses up to 0.437 cycles a pixel in three-colour
  noise against 0.40, and frames of 248 x 48 stream as little as 3.638
  pixels a cycle, full frames 3.790, against 4.0. The workload gives 5.12.
* The top's clock network at TT: 6.69 mW against 6.63 mW.

Not judged by any run here: crosstalk (coupling counts as load only; a
bound, every coupling capacitance doubled at SS and left out at FF on every
net with no timing windows, reads flat worst setup -69.8 ps and -1,278 ps
TNS and hold -14.0 ps after release 1.0.2's coupling repair, against
-83.4 ps, -2,803 ps and -14.5 ps frozen and -146.6 ps, -27,629 ps and
-14.1 ps after the kit update's ECO alone; on data nets alone, with the
clock nets as extracted, -53.5 ps and -16.0 ps against -79.5 and -16.4 ps
frozen; ``make coupling-bound`` compares these with the frozen figures in
each mode; the hold paths are the stream's ``s_axis_tdata`` inputs
into ``u_ingress``, so the SoC's stream driver gains from hold margin), the
SRAMs' and register files' timing beyond their typical-only views (derated
10%), and the engines' interiors at the top other than by flat timing at SS
and FF.
