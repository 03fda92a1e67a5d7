Release 1.2: both levels laid out again with the engine's new front
===================================================================

Release 1.2 synthesizes the engine from release 1.2's RTL list (``RTL_1_2``:
the files of ``rtl/release_1_2`` in place of their namesakes) and lays both
levels out from release 1.1's flow, in ``build/release_1_2``, with its own
constraints, settings and clock plan (``constraints/release_1_2``,
``flow/release_1_2``). This record gives the development runs on the
development build that set the release's files. The top's closure runs (tc1
to tc9, cs1 to cs4) are in runs/top_closure_1_2.rst, the front's choice in
runs/model_mechanisms.rst and runs/engine_front_1_2.rst, and the release's own
figures come from the clean ``make signoff`` in runs/signoff_1_2.rst.

Runs
----

====  =====================================================  ==================================================
run   what changed                                           result and reading
====  =====================================================  ==================================================
ly1   first layout of both levels from ``53a3fcb``: the      engine 27,141 cells, 4,243.9 um2, +50.9 ps at SS
      engine keeps 1.1's core (134.082 x 111.780 um), the    routed (the layout's extraction; 1.1: +47.8); its
      top takes runs tc6 and cs4's settings                  floorplan fill 3,948 of 7,497 um2 (52.7%). Top
                                                             54,737 cells, +40.5 ps at SS and +8.7 ps at FF
                                                             routed
nl2   ``make coupling-nets-1-2`` on ly1                      36 engine nets and 1,014 top nets; the flat bound
                                                             before the coupling stage reads -131.9 ps (TNS
                                                             -4,959 ps) in func mode and +39.0 ps in shift
cf2   ``make coupling-fit-1-2`` on ly1                       top at 1.7 / 1.8 / 1.9: -98.4 / -126.5 / -154.7 ps
                                                             (TNS -2,580 / -7,625 / -16,702 ps) against the
                                                             flat -131.9 ps (-4,959 ps); engine at 1.9 -11.6
                                                             ps, 2.0 -21.2 ps, while the flat bound's worst
                                                             engine endpoints lie on top paths into its
                                                             inputs. The factors stay 1.9 (engine) and 1.8
                                                             (top)
s17   clean ``make signoff`` of ``be54310`` (ly1 with its    engine SIGNOFF FAIL on one goal: hold +9.3 ps at
      coupling stage; runs/signoff_1_2.rst)                  FF against +9.8 ps, on a scan path inside
                                                             ``u_inbuf``. Top: every check passes but levels
                                                             (the engine's verdict); setup +48.8 ps, hold
                                                             +14.6 ps, 218.37 mW. Own steps: the unknown-output
                                                             check on the RTL failed on the new far-cap
                                                             assertion over an empty stage's unknown flags;
                                                             the coupling bound missed func (-83.5 ps, TNS
                                                             -3,733 ps) and the hold bound at FF (-16.5 ps on
                                                             ``scan_in[24]``)
ly2   engine hold aim 13 ps from the tree on                 engine hold +12.8 ps at FF in the layout, but its
                                                             changed views moved the top's routed setup to
                                                             +20.0 ps at SS (``u_codes.u_build``), and the flat
                                                             bound before the coupling stage to -135.7 ps
                                                             (TNS -11,841 ps) in func and -84.7 ps in shift.
                                                             Dropped
ly3   ly2 with the top's setup aims 40 ps after the tree     +55.3 ps after the tree, +2.1 ps on the global
      and 35 ps on the global routes                         routes (2,500 more cells), +18.8 ps routed.
                                                             Dropped
ly4   ly1's stages as they were; the engine's hold aim 13    both levels' routed layouts equal ly1's (the same
      ps in its coupling stage alone; the top's coupling     stamps' effect; top +40.5 ps and +8.7 ps), and
      stage pads the core scan inputs' hold 20 ps; the       ``make coupling-nets-1-2`` writes nl2's lists again
      far-cap assertions judge a valid stage only            unchanged. Taken into the clean run s18
====  =====================================================  ==================================================

The top's routed setup moved by 20 ps between ly1 and ly2 on paths that the
engine's views do not reach, as runs tc6 and tc8 found on the same netlist.
Three attempts at the engine's hold goal were read: the stages' 10 ps (s17,
+9.3 ps), 13 ps from the tree on (ly2, which cost the top its setup), and 13
ps in the coupling stage alone (ly4, judged in run s18).
