Coupling repair of release 1.0.2: runs cr0 to cr7
=================================================

Release 1.0.2 repairs, by ECO on both signed-off databases, the paths that
fail the coupling bound (flat timing at SS with every coupling capacitance
doubled) after the kit update. The repair is ``flow/coupling.tcl``, a stage
of its own after the kit update's ECO (``ECO_DIR/LEVEL/coupling``). It works
on the nets that ``make coupling-nets`` lists in ``flow/coupling_nets`` from
the failing paths of the rebuilt 1.0.1 ECO layouts (run xd1,
runs/coupling_diagnosis.rst), the engine first. This record gives the runs
that decided its form, on the development build; the release's own figures
come from the clean ``make signoff`` (runs/signoff_1_0_2.rst).

The bound's model in the repair's session
-----------------------------------------

Each level's session sees only that level, with the other through its
timing model, and the layout tool's extraction counts coupling apart from
sign-off's. The session therefore times the level with the update's rules
whose coupling column is multiplied by a factor (``scripts/bound_rules.py``),
and the factor was chosen so that the session reads the flat bound's slack
on the worst endpoints of the 1.0.1 ECO layouts (run cr0, SS, in ps):

===============================  ========  ======  ======  =======  =======  =======
endpoint                         flat x2   x1      x1.5    x1.7     x1.8     x2.0
===============================  ========  ======  ======  =======  =======  =======
top ``pix_data_q[3][18]``        -146.6    +104.5  -54.4   -120.8   -155.1   -224.9
top ``pix_data_q[0][72]``        -69.9     +162.1  +20.7   -38.2    -68.6    -129.6
top ``pix_last_q[3]``            -52.8     +158.6  +26.1   -31.0    -61.0    -121.8
top, worst                       -146.6    +20.2   -73.1   -137.0   -169.4   -234.9
top, TNS                         -27,629   0       -930    -13,343  -30,148  -85,162
engine ``u_pack.pair_high[12]``  -87.3                     -47.7    -70.7    -116.5
===============================  ========  ======  ======  =======  =======  =======

The top takes 1.8 (its TNS under the model is within 10% of the flat one)
and the engine 1.9, which puts its worst endpoint near the flat -87.3 ps
(-93.5 ps at 1.9). The engine's ports on failing crossing paths get, in the
engine's session only, the budget that leaves them the flat slack of their
worst path (30 ports), and get their own budgets back before the limits and
hold repair; the top reads the engine's SS view written under the engine's
model.

Runs
----

===  ===========================================================  =============================================
run  what changed                                                 result and reading
===  ===========================================================  =============================================
cr1  engine, factor 2.0, one setup repair of sizes, buffers and   123 added, 156 resized, model -116.5 to
     threshold swaps on the listed nets only                      -50.6 ps; 73 start cells moved by the repair,
                                                                  which the ECO's rules forbid. Start cells are
                                                                  now put back, and a size that does not fit
                                                                  where its cell stands goes back to the cell's
                                                                  own size in its fastest flavour.
cr2  top, factor 2.0, the same                                    1,074 buffers and 820 nets with double
                                                                  spacing; the incremental global route left an
                                                                  overflow of 19,842 in the spine and detailed
                                                                  route stayed at 30,186 violations after four
                                                                  passes. Stopped. The model was 78 ps too
                                                                  pessimistic at 2.0 (cr0).
cr3  factors 1.9 and 1.8; rounds of threshold swaps, then sizes,  engine 44 resized only: the repair stopped on
     then sizes and buffers                                       its price of area; top 802 added, 1,045
                                                                  resized, model -20.3 ps
cr4  engine at a price of area of 30                              engine 175 added, 248 resized; top 775 added,
                                                                  1,028 resized. On sign-off's parasitics the
                                                                  bound read -107.8 ps and -4,125.3 ps (func),
                                                                  -108.6 and -2,900.1 ps on data nets: 137 top
                                                                  endpoints failed that had met, such as
                                                                  ``u_writer.m_axi_wdata[50]`` behind two new
                                                                  buffers. The model read -134.5 ps there once
                                                                  routed, against -20.3 ps in the round: a
                                                                  changed net has no wires within a round and
                                                                  times far too fast.
cr5  each round legalizes and routes its changes before the next  the engine's third round read -71.3 to
     is timed                                                     -102.0 ps once routed; the threshold swaps'
                                                                  nets, whose wires the incremental global route
                                                                  takes away, were left unwired. Every net
                                                                  without wires is now routed.
cr6  a round stays only if its routed result gains TNS and loses  engine -140.7 and -5,601 ps (ports at their
     at most 10 ps of worst slack; a round taken back ends the    flat budgets) to -77.5 and -1,538 ps, 173
     repair                                                       added, 248 resized. Top -169.4 and -30,274 ps
                                                                  to -64.2 and -16,988 ps after the threshold
                                                                  round; its second round (-75.0 and -3,546 ps)
                                                                  was taken back for 10.8 ps of worst slack.
cr7  a round also stays when its worst slack stays above -78 ps,  engine as cr6; top -75.0 and -3,546 ps, 825
     5 ps inside the bound's worst target                         added and 1,042 resized by the repair, 2 added
                                                                  and 3 resized for limits and hold. Sign-off's
                                                                  parasitics: every bound target met (below).
===  ===========================================================  =============================================

Model figures are the session's worst slack and TNS at SS under the bound's
model, in ps. Every run kept every start cell in place and left no route
marker, except cr1 (cells moved) and cr2 (stopped).

The bound of run cr7
--------------------

On sign-off's parasitics of the cr7 layouts (``signoff run ... --only
parasitics``, then ``make coupling-bound``), against the frozen design's
figures, in ps:

=====  ================  =========  ========  ========  ========
mode   figure            1.0.1 ECO  cr7       target    verdict
=====  ================  =========  ========  ========  ========
func   worst, all nets   -146.6     -69.8     -83.4     pass
func   TNS, all nets     -27,629.1  -1,278.3  -2,803.3  pass
func   worst, data nets  -142.1     -53.5     -79.5     pass
func   TNS, data nets    -24,583.8  -798.4    -2,581.0  pass
shift  worst, all nets   -116.9     +43.6     -47.1     pass
shift  TNS, all nets     -547.9     0.0       -55.7     pass
shift  worst, data nets  -118.2     +43.5     -48.1     pass
shift  TNS, data nets    -554.5     0.0       -57.1     pass
both   hold, all nets    -14.1      -14.0     -14.5     pass
both   hold, data nets   -16.3      -16.0     -16.4     pass
=====  ================  =========  ========  ========  ========

Flat timing with each coupling grounded once read +27.1 ps setup at SS and
+9.8 ps hold at FF (+22.9 and +9.8 after the 1.0.1 ECO). The hold figures
are at FF with coupling left out.

What the repair does now
------------------------

1. Under the bound's model, with only the listed nets and their drivers
   free (and at the engine the cells on each side of a listed port), up to
   four rounds: threshold swaps, then sizes, buffers and threshold swaps.
   Each round puts start cells back where they stood, takes back sizes that
   do not fit in place, legalizes new cells with every start cell locked,
   routes the changed nets (the listed nets whose coupling share is 60% at
   the engine and 70% at the top or more with double spacing, kept only
   where the router leaves no marker), and stays only if the routed result
   gains.
2. Under the update's rules with coupling once: the engine's ports back at
   their own budgets, limits, hold at the misses, and setup up to the kit
   update ECO's own slack; these changes form the second class.
3. Each change is written with its class and, for the first class, the
   listed net and worst path it serves (``coupling_changes.txt``); the
   summary counts both classes, start cells moved and removed (none), and
   the rerouted nets.

Not done: a repair with timing windows (the bound doubles every coupling at
once), moving the late launch leaf of ``u_ingress.skid_valid`` (release
1.1), and sizes that would need a neighbour to move.
