Release 1.1: both levels laid out again on the updated kit
==========================================================

Release 1.1 implements the engine and the top again from the same RTL, with
every layout stage on the kit update (its banned cells as don't-use, its
layer RC for estimates and its extraction rules), in ``build/release_1_1``.
No ECO runs. This record gives the development runs that set the release's
constraints, clock plan and settings, on the development build. The
release's own figures come from the clean ``make signoff`` in
runs/signoff_1_1.rst, and release 1.0.2's figures that they stand beside
come from run cb1 (runs/baseline_1_0_2.rst).

Runs
----

====  =====================================================  ==================================================
run   what changed                                           result and reading
====  =====================================================  ==================================================
ea1   engine, minimum input delay 20 ps, the flow's own      28,002 cells, 4,364.7 um2, +39.4 ps at SS (the
      setup aims                                             layout's extraction), 2,754 hold buffers
ea2   input delay 40 ps (1.0.2's flat input budget, 41.0     27,328 cells, 4,293.9 um2, 2,268 hold buffers, but
      ps at FF)                                              +17.1 ps at SS: the worst paths run through the
                                                             hold-padded macro inputs of ``u_stats``
ea3   setup aims 30 ps after the tree and 25 ps on the       27,393 cells, 4,312.8 um2, +47.8 ps, 2,258 hold
      global routes (flow/release_1_1/settings.tcl)          buffers (392 from input ports). Kept
ea4   input delay 28 ps (the first 1.1 top's budget          stopped by the global route's gate: -23.2 ps at
      without the common path's credit)                      SS on a ``u_stats`` macro input behind three hold
                                                             buffers. Input delay back to 40 ps
ta1   top: queues' own branch, the launch flop of the        52,443 cells, 8,083.5 um2, +46.2 ps, 553 hold
      pixel enable tree hung where its captures clock,       buffers (98 in ``u_writer``, none into engines);
      stream inputs' minimum delay -10 ps in the top's       the flat hold at FF failed by 0.8 ps on a stream
      constraints                                            input timed against that -10 ps
ta2   engines' clock pins hung straight on upper tree nets   each pin's load slowed the nets it hung on: the
                                                             queues read 362 ps before their branch. Dropped
ta3   each engine's pin through a buffer of its own hung     engines 0, 1, 3 and 4 at 109 to 116 ps, the east
      where the pin meets 115 ps                             engines 2 and 5 at 154 and 169 ps (no early net
                                                             within reach); the writer took 1,452 hold buffers
                                                             (2,819 in all, 54,696 cells). Dropped
ta4   as ta1, the stream's 25 ps hold padding moved into     52,685 cells, 8,095.5 um2, +45.8 ps, 801 hold
      the layout's own constraints (sign-off and flat        buffers (422 in ``u_ingress``, 98 in ``u_writer``,
      timing keep the port budget)                           none into engines). Kept
====  =====================================================  ==================================================

Clock plan of the top
---------------------

The tree builder puts the engines' clock pins first. Routed and timed flat
at FF, they arrive at 132 to 149 ps late in 1.1's top against 126 to 134 ps
in 1.0.2's; the queues' 3,072 flops clock with the spine's registers. The clock
plan (``flow/release_1_1/clock_plan.tcl``, run after the tree is built)
takes the queues off their leaves and gives them 132 leaf buffers of at
most 24 flops, 12 branch buffers and a trunk. The trunk hangs from the tree
net whose arrival brings the queues' mean to the engines' registers (the
engines' pins plus the engine's own 113 ps), trying at most three nets
within 100 um of the queues:

==========================================  ==========  ============
group at FF (ps, midway, clock-tree stage)  before      after
==========================================  ==========  ============
engines' clock pins (mean of six)           150         unchanged
engines' registers (pins + 113)             263         unchanged
writer's queues (3,072 flops)               289         257
``u_ingress.skid_valid``                    290         290
its capture flops (``pix_data_q``)          288         288
==========================================  ==========  ============

In 1.1's tree the launch flop of the pixel enable tree already clocks with
its capture flops (290 against 288 ps), so the plan's trial nets for it did
not come nearer and it stays on its leaf; the 65 ps of release 1.0.2 do not
recur. The engines' pins stay later than 1.0.2's (run ta3): hanging them
earlier left the east engines late and moved the engines' words into the
writer's queues out of step with them.

Engine input budget
-------------------

``make input-budget`` times the flat block at FF and SS with every coupling
left out and, for each engine, takes the earliest arrival at any data input
(at its driver on the top's side), less the engine's clock pin late and
the engine's own tree early, plus the common path's credit that the timer
gives the hold check through that input. The engine's constraints take the
smallest such figure as their minimum input delay; its sign-off
configuration raises the inputs' budget to match.

==============================  ==========  ==========  ==========
budget at FF (ps)               1.0.2 top   ta1, no     ta1, with
                                (s14)       credit      credit
==============================  ==========  ==========  ==========
``u_engine_0``                  41.0        44.1        52.5
``u_engine_1``                  49.4        34.1        46.4
``u_engine_2``                  52.3        32.5        47.6
``u_engine_3``                  43.3        50.4        58.8
``u_engine_4``                  46.9        38.8        53.8
``u_engine_5``                  51.6        29.9        42.2
smallest                        41.0        29.9        42.2
==============================  ==========  ==========  ==========

(The 1.0.2 column leaves the credit out.) At SS the budget is larger (75.0
ps on ta1 without credit). The engine takes 40 ps.

Coupling
--------

``make coupling-nets-1-1`` took sign-off's parasitics of 1.1's routed
layouts before the coupling stage (ea3 and ta4), timed the flat block at SS
with every coupling doubled, and listed the nets of the failing paths with
the script that made release 1.0.2's lists (``flow/release_1_1/coupling_nets``,
committed; the target fails when the committed lists differ). Before the
stage the bound read -101.0 ps and -3,304.2 ps TNS in the functional mode
(132 endpoints, 13 of them inside engines) and -20.2 ps on one endpoint in
shift mode. On ta1 it had read -54.4 ps and -1,134.1 ps: the bound moves by
tens of picoseconds between layouts that sign-off's timing finds alike,
which is why 1.1 keeps a coupling stage.

Run cf1 (``make coupling-fit-1-1``) timed each level's routed database in
its own session at SS with the update's rules whose coupling is scaled
(``scripts/coupling_fit.tcl``), functional mode:

=======  ==================  ==================
factor   engine worst, TNS   top worst, TNS
=======  ==================  ==================
1.5      +21.5, 0            -24.0, -54.0
1.7      +2.3, 0             -79.9, -1,730.6
1.8      -10.4, -74.4        -108.3, -5,106.9
1.9      -32.9, -338.8       -136.6, -12,651.5
2.0      -55.7, -901.0       -165.0, -24,695.7
flat     -35.6 (engine       -101.0, -3,304.2
bound    endpoints)
=======  ==================  ==================

The engine's worst endpoint under the flat bound (-35.6 ps, on
``u_stats.port_wdata[42]``) lies nearest 1.9, and the top's worst and TNS
lie between 1.7 and 1.8, nearer 1.8 for the worst. The factors stay those
of release 1.0.2 (engine 1.9, top 1.8), now fitted on 1.1's layouts.

The coupling stage (``flow/coupling.tcl`` with 1.1's lists, factors and
start figures, ``build/release_1_1/LEVEL/coupling``) kept four rounds at
the engine and three at the top. Under the model the top went from -108.3
ps to -40.6 ps and from -5,150 ps to -2,070 ps TNS; sign-off's timing of the
top under the update's rules rose from +45.8 to +51.9 ps. The engine gained
17 cells and the top 2. The flat bound on sign-off's parasitics of the
stage's layouts (run xb2, on the development build, before the clean
sign-off) read:

==========================================  ================  ===============
bound (ps)                                  1.1               target (1.0.2)
==========================================  ================  ===============
func, every coupling doubled, worst / TNS   -27.0 / -518.6    -69.8 / -1,278.3
func, data nets, worst / TNS                -28.0 / -267.1    -53.5 / -798.4
shift, every coupling doubled, worst        -19.9 (one path)  no negative
shift, data nets, worst                     -20.0 (one path)  no negative
hold at FF, coupling left out, every net    -6.1              -14.0
hold at FF, coupling left out, data nets    -9.8              -16.0
==========================================  ================  ===============

The one shift endpoint is the asynchronous reset's 943 ps bound from
``rst_n`` into ``cfg_bit_phase_q[0][4]`` through the synchronizer's bypass,
timed in shift mode only. It has 173 ps with each coupling grounded once,
and its long nets are driven by small R-Vt inverters, so doubling the
coupling adds 193 ps. The coupling stage's model times the functional mode
and did not mend it. Run ts1 repeated the top's coupling stage with an aim of
700 ps on that bound in the stage's own constraints: the bound reaches the
reset tree's hundreds of endpoints, the model read -203 ps on them, and the
top fell from +45.8 to +14.5 ps of setup under the update's rules, so the aim
was dropped and the path stays listed (README, open items).

Hold buffers by class
---------------------

Counted by ``scripts/cell_breakdown.py`` on the layouts after the coupling (run cb2)
stage, against run cb1 (1.0.2 after its ECO):

=======================================  =========  ======  ================================
class                                    1.0.2      1.1     target and what remains
=======================================  =========  ======  ================================
engine, from input ports                 1,060      392     at most 100: missed. The input
                                                            budget of 40 ps leaves the engine
                                                            ports' paths into ``u_inbuf``
                                                            (265) and ``u_stats`` (120) short
                                                            of the tree's spread, the early
                                                            and late derates and the 10 ps
                                                            repair margin; a larger budget
                                                            needs the top to launch later or
                                                            clock the engines earlier (ta3)
engine, macro inputs                     728        594     keep theirs (50 ps in the views)
engine, shift paths (SI)                 165        165     as 1.0.2: chains ordered by leaf
engine, data paths (other)               1,316      1,109   as run ea3; register-to-register
                                                            paths across the tree's skew in
                                                            ``u_stats``, ``u_hash``, ``u_history``
engine, all                              3,269      2,260
top, into engine pins                    0          0       none: met
top, ``u_writer``                        1,119      98      at most 200: met (queues' branch)
top, ``u_ingress``                       203        422     the stream's 25 ps hold padding
top, shift paths (SI)                    119        300     chains stitched across the
                                                            queues' new leaves
top, all                                 1,511      803
=======================================  =========  ======  ================================

The 1.0.2 ingress and shift figures are those of the top after its ECO
(cb1). The top's 7,515 setup repair buffers (7,656 frozen in 1.0.2) were not
read path by path in this release.
