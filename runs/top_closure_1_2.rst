Release 1.2: the top's hold margin, clock network and reset bound
=================================================================

Release 1.1's top missed three of its targets: sign-off hold at FF (+10.0 ps
against +10.4 ps), the clock network's power at TT (7.40 mW in 687 buffers
against 6.63 mW in 569) and the coupling bound in shift mode (one path at
-19.9 ps). Release 1.2 lays the top out again from release 1.1's flow with
its own settings, clock plan and constraints (``flow/release_1_2``,
``constraints/release_1_2``). These runs took only the top again, from
release 1.1's placement (run s16's ``4_place.odb``), with release 1.1's
engine views standing in for 1.2's engine, in a development build of their
own.

What was run
------------

The release 1.1 rules of the Makefile ran with release 1.2's files given on
make's command line (``R11_SETTINGS``, ``R11_CLOCK_PLAN``, ``R11_SDC``), the
top's placement and the engine's views held with ``-o``. Trials of the clock
tree ran the clock-tree stage's script (``flow/cts.tcl``) in scratch folders
on copies of the same placement, with other clock plans, and run tc8 the
routing and finish stages there too. The coupling stage (``flow/coupling.tcl``
with release 1.1's model factor of 1.8 at the top) ran with release 1.2's
settings on its own net lists, derived as ``make coupling-nets-1-1`` derives
them (run nl1). Sign-off ran with ``--only parasitics`` once and
``--only slack,electrical`` twice, and the coupling bound was timed flat with
``scripts/flat_timing.tcl`` as ``make coupling-bound-1-1`` times it, the
engine's netlist and parasitics taken from run s16's sign-off. Every run used
four threads.

Clock power at the tree stage
-----------------------------

``scripts/clock_power.tcl`` reads a layout database at TT, walks the clock
tree down from each clock port and reports each clock buffer's internal and
leakage power and the switching power of the net it drives, split between
the pins it drives and the wire by their capacitance. Before routing it
estimates the wires as the clock-tree stage does (clock on M5); with
``EXTRACT=1`` it extracts them with the update's rules. Buffers go into
groups by what they drive: the leaves by their sinks (the writer's queues,
the engines' clock pins, the macros, the spine's other registers), the
branches by what lies below them (only queues, only engines, or both:
"upper tree"), and the APB clock's tree apart. It is run through the layout
tool like the flow's stages::

   $(R11_ENV) LEVEL=kwle_top SDC_FILE=constraints/release_1_2/kwle_top.sdc BUILD_DIR=SCRATCH \
       DATABASE=.../5_cts.odb REPORT=clock_power.txt $(PNR) scripts/clock_power.tcl

It was calibrated on the clock-tree stage's databases and on the signed-off
layouts of both earlier releases, each with its own engine views and
constraints and the update's layer RC:

========================================  ===============  ==============  ==========
layout                                    tree stage       signed-off      sign-off
                                          (estimated)      (extracted)
========================================  ===============  ==============  ==========
release 1.0.2 after its ECO (s14)         6.655 mW, 569    6.873 mW        6.63 mW
release 1.1 (s16)                         7.458 mW, 687    7.640 mW        7.40 mW
========================================  ===============  ==============  ==========

The buffers it finds are the ones sign-off counts (569 and 687). Sign-off
reads 0.994 of the tree stage's estimate (0.996 and 0.992) and 0.967 of the
extracted figure (0.965 and 0.969); the script prints both its own figure
and the one scaled for sign-off. Release 1.2's target of 6.63 mW is thus
6.67 mW at the tree stage.

By group, the two releases' trees at the tree stage (mW, buffers):

====================  ==============  ==============
group                 1.0.2           1.1
====================  ==============  ==============
queues' leaves        0.924 (76)      1.602 (132)
queues' branch        0.012 (1)       0.260 (13)
spine's leaves        4.497 (367)     4.166 (393)
upper tree            0.976 (75)      1.207 (97)
engines' pins         0.076 (6)       0.068 (6)
macro pins            0.070 (4)       0.069 (4)
APB clock's tree      0.100 (40)      0.085 (42)
total                 6.655 (569)     7.458 (687)
====================  ==============  ==============

In 1.0.2 some 1,800 of the queues' 3,072 flops sat on 76 leaves of their
own and the rest shared leaves with the spine's registers. Release 1.1's plan took
the queues off the tree's leaves after the build and gave them 132 leaves
of 24 flops and 13 large branch buffers. The tree had been built for all
10,439 sinks, so the leaves that lost only part of their flops stayed with
fewer (393 spine leaves for some 7,400 sinks, where a tree built for those
sinks alone makes 361) and the upper tree kept the branches that had fed the
queues (97 buffers, where such a tree needs 87). Against 1.0.2 the upper
tree holds 22 buffers more, mostly BUFx12 and BUFx16f in place of BUFx8. The update's higher wire capacitance shows only through those
larger buffers: wires take 1.53 mW in 1.1 against 1.45 mW in 1.0.2.

Runs
----

Each run starts from release 1.1's placement. "Pins" is the engines' clock
pins' mean arrival at FF at the tree stage, as the clock plan reads it
(release 1.1: 150.3 ps); setup and hold are the stage's own at SS and FF.

====  ===============================================  =============  ======  ==============  ====================
run   what changed                                     clock power    pins    setup / hold    reading
                                                       (buffers)      (ps)    (ps)
====  ===============================================  =============  ======  ==============  ====================
tc1   queues off the clock before the build, back on   7.138 (649)    151.3   +26.4 / +10.2   the tree clusters
      their own branch after it (24-flop BUFx8                                                the other sinks
      leaves, BUFx16f branches as in 1.1)                                                     alone: 361 leaves,
                                                                                              87 upper buffers
tc2   as tc1, queue leaves of 32 flops, BUFx12         6.935 (614)    151.3   +30.8 / +10.1   100 leaves, 10
      branch buffers                                                                          branch buffers
tc3   as tc2, the tree built without BUFx16f (its      6.722 (611)    162.5   +17.8 / +10.0   dropped: the tree
      root keeps one)                                                                         is 20 ps slower and
                                                                                              the engines' pins
                                                                                              12 ps later
tc4   as tc3, queue leaves BUFx6f                      6.658 (611)    162.5   +20.4 / +10.1   dropped as tc3
tc5   as tc2, clock wires estimated on M7 while the    6.935 (614)    151.3   +30.8 / +10.1   the same tree: the
      tree is built                                                                           builder prices its
                                                                                              trunks by their
                                                                                              routing layers
tc6   as tc2, the top's hold margin 15 ps              6.935 (614)    151.3   +30.8 / +15.0   routed and taken on
tc7   as tc6, clusters of up to 28 sinks               6.798 (580)    169.8   +32.3 / +15.0   dropped: pins 18 ps
                                                                                              later
tc8   as tc6, queue leaves BUFx6f                      6.872 (614)    151.3   +32.3 / +15.0   routed: +28.3 ps at
                                                                                              SS; not taken
tc9   as tc6, clusters of up to 24 sinks               6.839 (549)    161.7   +16.5 / +14.9   dropped: larger
                                                                                              leaf buffers, pins
                                                                                              10 ps later
====  ===============================================  =============  ======  ==============  ====================

Run tc6 by group (mW, buffers): queues' leaves 1.482 (100), queues' branch
0.175 (10), spine's leaves 3.845 (361), upper tree 1.165 (87), engines'
pins 0.083 (6) and their own branch 0.030 (4), macro pins 0.069 (4), APB
clock's tree 0.085 (42). Against release 1.1 the queues' part fell by 0.21
mW, the spine's leaves by 0.32 mW and the upper tree by 0.04 mW. Routed, the
top's clock network reads 7.123 mW extracted before the coupling stage and
7.140 mW after it, 6.90 mW as sign-off reads it, against 7.40 mW in release
1.1.

The clock network misses its target of 6.63 mW by about 0.27 mW. What
remains is the upper tree and the spine's larger leaf buffers: the builder
picks BUFx12 and BUFx16f over the update's wire capacitance, and the runs
that barred BUFx16f (tc3, tc4) or made larger clusters (tc7) met the power
only with the whole tree slower and the engines' clock pins 12 to 18 ps
later than release 1.1's, which release 1.1 already lists as late against
1.0.2. Run tc4 reads 6.66 mW at the tree stage, 6.62 mW as sign-off would
read it. Run tc8 saves 0.06 mW more than tc6 with the same tree, but its
routed setup came out 17 ps lower on paths in ``u_codes.u_build`` that the
queues do not touch; it was not taken, for lack of a second layout to tell
the change from the layouts' spread.

Hold
----

The top's hold margin is 15 ps in release 1.2's settings (the engine keeps
10 ps), for every stage that repairs hold, the coupling stage's repair
included. Sign-off reads the top's hold at FF where that repair stops, and
flat timing reads hold inside a block 4 to 6 ps worse than the block alone,
so 5 ps of room was added to release 1.0.2's +10.4 ps. The top's hold
buffers rose from 803 to 1,071.

The routed layout read +3.4 ps at FF in the layout's own timing before the
coupling stage, which repairs hold again. The stage's own figure after it is
+10.9 ps, on a stream input that the layout's constraints pad by 25 ps;
sign-off, which reads the port budget itself, gives +14.6 ps.

Reset bound in shift mode
-------------------------

In shift mode the tester drives ``rst_n`` past the reset synchronizers, and
its 943 ps bound runs through the reset tree's long nets. The coupling
stage's repair times the functional mode under its model, with the test
ports free, and release 1.1's stage left the one path failing. Release 1.2's
settings add a step to the top's coupling stage (``reset_bound.tcl`` in
``flow/release_1_2``), called through a hook in ``flow/coupling.tcl`` after
the stage's rounds. The step times shift mode under the model and takes the
endpoints of ``rst_n``'s bound with negative slack (eight at most); a tighter
bound of 918 ps goes on those endpoints alone, only the cells of their worst
paths may change size or threshold, a size that does not fit in place is
taken back and the next pass tries the other cells (four passes at most),
and the changed nets are routed again. The bound itself then goes back on
those endpoints. Under the model the step's figure is the port's worst
endpoint.

=====  ================================================  ======================================
run    layout and step                                   reading (model, shift mode, rst_n)
=====  ================================================  ======================================
cs1    release 1.1's routed top, release 1.1's lists;    worst -14.5 ps on ``cfg_bit_phase_q
       endpoints under +10 ps (8), aim 20 ps             [0][4]``; after the step four endpoints
                                                         that it had not taken fell by up to 31
                                                         ps: dropped
cs2    as cs1, endpoints under 0 ps (2), aim 25 ps       -14.5 and -3.2 ps to above +25 ps;
                                                         worst endpoint then +2.6 ps; setup
                                                         +51.7 ps (update's rules), as 1.1's
                                                         stage
tc6    tc6's routed top, its own lists (run nl1); the    -5.9 ps on ``u_codes.u_table.tbl_addr
       step freed only cells of the routed layout        [4]``, no change: the stage's rounds
                                                         had added the cells that set the path
cs3    as tc6, new cells free too                        no change: the one size tried did not
                                                         fit in place
cs4    as cs3, with passes                               every endpoint above +25 ps; setup
                                                         +47.3 ps, as without the step
=====  ================================================  ======================================

Run nl1 timed tc6's routed top flat (sign-off's parasitics, every coupling
doubled): the functional bound read -104.0 ps on 259 endpoints and the shift
bound -33.1 ps on 6, the worst again ``cfg_bit_phase_q[0][4]`` through the
same R-Vt inverters. The lists it derived hold 1,245 of the top's nets and
72 of the engine's.

The flat bound on sign-off's parasitics of both coupling stages on tc6
(run s16's engine):

==========================================  ===============  ===============  ===============  ================
bound (ps)                                  tc6, no step     cs4, the step    1.1 (s16)        target (1.0.2)
==========================================  ===============  ===============  ===============  ================
func, every coupling doubled, worst / TNS   -20.8 / -123.1   -20.7 / -122.8   -27.0 / -518.6   -69.8 / -1,278.3
func, data nets, worst / TNS                not run          -26.3 / -94.2    -28.0 / -267.1   -53.5 / -798.4
shift, every coupling doubled, worst        +39.0            +62.1            -19.9            no negative
shift, data nets, worst                     not run          +62.0            -20.0            no negative
hold at FF, coupling left out, every net    -7.0             -7.0             -6.1             -14.0
hold at FF, coupling left out, data nets    not run          -10.0            -9.8             -16.0
==========================================  ===============  ===============  ===============  ================

Every figure of cs4 meets its target. On tc6's layout the shift path was
already mended by the stage's own rounds, whose lists now hold its nets, and
the step added 23 ps to the shift bound at no cost in setup. The model and
the flat bound disagree on these paths: on release 1.1's layout the model
read 5 ps above the flat bound (-14.5 against -19.9 ps), on tc6's 45 ps
below it (-5.9 against +39.0 ps), so the step's choice of endpoints under the
model can miss or add endpoints, and the flat bound stays the judge.

Routed and signed off
---------------------

==========================================  ==================  ==================
figure                                      release 1.1 (s16)   1.2, tc6 and cs4
==========================================  ==================  ==================
clock-tree stage, setup at SS / hold at FF  +23.9 / +10.2       +30.8 / +15.0
global route                                +31.6 / +10.0       +32.9 / +15.0
routed, layout's extraction                 +45.8 / +8.1        +45.4 / +3.4
coupling stage, update's rules              +51.9 / +10.4       +47.3 / +10.9
sign-off setup at SS / hold at FF           +59.6 / +10.0       +53.8 / +14.6
sign-off electrical                         pass                pass
cells / area after the coupling stage       52,687 / 8,095.7    53,922 / 8,193.6
clock buffers / hold buffers                687 / 803           614 / 1,071
clock power, as sign-off reads it (mW)      7.40                6.90 (this script)
==========================================  ==================  ==================

Sign-off read the same figures on tc6's coupling stage without the step's
changes and on cs4's. Flat timing of cs4's layout (coupling once) reads
+53.5 ps at SS and +10.3 ps of hold at FF, the latter inside ``u_engine_1``
on a path of the engine's own (release 1.1: +57.7 and +10.0 ps). The
coupling stage at the top added 599 cells and resized 703, against release
1.1's 2 and 149, since tc6's routed layout started from a functional bound
of -104 ps and a model TNS of -12,901 ps against -5,150 ps. The area after the stage, 8,193.6 um2, lies 1.9 um2 over
release 1.1's goal of 8,191.7 um2 in the layout's count.

Settings of release 1.2
-----------------------

Release 1.2 takes tc6's clock plan and settings with cs4's reset step: the
queues' clock pins come off the clock before the tree is built and go onto
a branch of their own after it, with leaves of 32 flops on BUFx8 and branch
buffers BUFx12; the top's hold margin is 15 ps; and the top's coupling stage
ends its rounds with the reset step. The coupling stage needs net lists
derived from release 1.2's own routed top, since release 1.1's name nets
that a new layout does not have.

Not run
-------

Sign-off's power and the whole sign-off were not run, so the clock power
of 6.90 mW is the script's estimate and the top's total power against its
goal of 220.64 mW is not known; the clock network's 0.50 mW saved against
release 1.1 falls short of 1.1's miss of 0.65 mW, and the 268 hold buffers
more cost some of it back. The cell area goal (8,191.7 um2) was not judged by
sign-off. The engine was not laid out again, and 1.2's RTL was not used.
Release 1.0.2 and 1.1 were not rebuilt after the hook in ``flow/coupling.tcl``
was added.
