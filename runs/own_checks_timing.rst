Flat timing and the targets outside sign-off
============================================

Two checks of our own cover what sign-off does not judge. The first is flat
timing across the hierarchy (``make flat-timing``,
``scripts/flat_timing.tcl``). The second covers the floorplan, Vt, kit and
cell-count targets (``make check-targets``, ``scripts/check_targets.py``).
Both ran on the final layouts of both levels: the engine's final DEF
``cef89f66...`` and the top's ``7a8f4112...``, whose router report shows
0 markers. Before that they ran on two earlier top stages.

Inputs
------

Sign-off had not yet written netlists and parasitics for these two layouts.
The whole engine sign-off run in ``build/signoff_engine_full`` covers the
engine's previous layout, so its SPEF no longer matches. Both levels were
therefore extracted by our own script, with the kit's extraction rules:

.. code-block:: text

   make flat-inputs-engine flat-inputs-top
   make flat-timing ENGINE_SIGNOFF=build/flat/kwle_engine TOP_SIGNOFF=build/flat/kwle_top
   make check-targets

Neither extraction reported a layout fault. Once sign-off has run on both
levels, ``make flat-timing`` with no arguments reads sign-off's own
``layout/final.v`` and ``parasitics/CORNER.spef``.

Each flat session loads one corner. It links ``kwle_top`` with the engine
netlist under ``u_engine_0`` to ``_5``, reads the top's SPEF and then the
engine's SPEF once for each instance (``-path``), and reads the top's
constraints for the mode. It then reports worst slack and TNS for setup and
hold. A session fails on negative slack, on a missing file or section, or on
a driver of a timed net that has no parasitics. Each session took 7 to 10 s
in the router's timer for 240,000 cells, and about 4 minutes in ``sta``.

Flat timing
-----------

=====  ======  ====================  ===============  ======
mode   corner  setup worst, TNS      hold worst, TNS  result
=====  ======  ====================  ===============  ======
func   SS      22.1, 0 ps            17.4, 0 ps       pass
func   FF      219.0, 0 ps           7.1, 0 ps        pass
shift  SS      -314.0, -280537.6 ps  17.4, 0 ps       FAIL
shift  FF      290.3, 0 ps           7.1, 0 ps        pass
=====  ======  ====================  ===============  ======

Flat timing agrees with each level alone. The worst func setup path lies in
the top (``u_writer.head_addr[5][0]`` to ``[5][35]``, 22.1 ps, as in the
top's final report). The worst hold paths lie in the engines, at 17.4 ps at
SS and 7.1 ps at FF, the same as the engine's final report. No path across
the engine boundary is worse than these. ``sta`` read func FF from the same
files as 219.2 ps of setup and 7.0 ps of hold.

The shift SS failure comes from the bounds on ``rst_n`` and ``presetn``
(``set_max_delay -ignore_clock_latency 943``). In shift mode ``scan_mode``
bypasses the synchronizers, so each port reaches the synchronous resets
through up to 1.2 ns of buffers. 2,391 endpoints fail (1,936 from
``rst_n``, 455 from ``presetn``). The worst is ``u_writer.bresp_q[1]`` at
-314.0 ps. The failure is in top logic alone, so the top's own sign-off will
see it in shift mode too. The layout flow times func mode only and never
repairs it.

Earlier top stages
------------------

The same scripts ran on two earlier top runs, both built on the engine's
previous layout and timed with that layout's sign-off SPEF:

========================  ======  ======================  ===============
top stage                 mode    SS setup worst, TNS     FF hold worst
========================  ======  ======================  ===============
6_groute, estimated       func    -49.5, -1801.2 ps       6.3 ps
6_groute, estimated       shift   -930.7, -167829.1 ps    6.3 ps
6_route, 6,348 markers    func    28.3, 0 ps              6.3 ps
6_route, 6,348 markers    shift   -328.1, -19443.6 ps     6.3 ps
========================  ======  ======================  ===============

At global route the top missed setup by -49.5 ps (its own report read
-45.5 ps). Besides a path in ``u_codes``, this failure included
``scan_in[10]``, ``[22]`` and ``[8]`` into the first scan flops of engines 2
and 5 (-45.3 to -39.3 ps), which cross the hierarchy. The final top puts
those scan ports on the east edge. That closed the paths but breaks the
pin-side target (below). The routed stage was kept only as a DEF. It was
extracted with connection faults allowed (warnings only), which the script
now always asks for (1,478 faults there, 0 on the final top).

``sta`` read the same inputs within 5 ps:

========  ========  ==============================  ==============================
top       session   router's timer                  ``sta``
========  ========  ==============================  ==============================
6_groute  func SS   -49.5, -1801.2 ps; hold 28.3    -49.1, -1771.5 ps; hold 28.3
6_route   shift SS  -328.1, -19443.6 ps; hold 28.3  -333.1, -19866.8 ps; hold 28.4
========  ========  ==============================  ==============================

On the engine's previous layout, our own extraction and sign-off's SPEF
gave hold within 1 ps of each other (27.5 against 28.3 ps at SS, 6.6
against 6.3 ps at FF).

Two points of the method
------------------------

* The port budgets count from the mean clock arrival at the top's own
  registers, as in the top's sign-off, where the engines are macros. Read
  flat, the constraints would also average the engines' registers, which
  are clocked about 90 ps earlier. On a 5_cts database that moved the
  reference and failed the write port by 16.8 ps. So the load of each
  engine's clock input is disabled while the constraints are read, and
  enabled again after.
* The top's constraints derate only the 256x64 macros. The engines' register
  files also have a typical view only, so the script gives them the engine's
  10% derate.

Targets
-------

On the final engine and the final top:

======================================  ==========  ==========================  =======
target                                  limit       measured                    verdict
======================================  ==========  ==========================  =======
engine utilization at floorplan         53% +-0.5   52.7% (3950/7497 um2)       PASS
engine utilization, final layout        50 to 57%   60.5% (4535/7497 um2)       MISS
channels between engines                <= 12 um    11.72 um (4)                PASS
SLVT share, engine                      <= 28%      5.7% (1665 of 28958)        PASS
SLVT share, top                         <= 28%      7.9% (5246 of 66511)        PASS
SLVT share, whole block                 <= 28%      6.3% (15236 of 240259)      PASS
banned cells, engine and top            0           0 and 0                     PASS
M7 tracks blocked over each engine      >= 33.3%    32.0% to 34.7%              FAIL
M7 tracks blocked across the spine      >= 33.3%    0.0%                        FAIL
supply shapes in M7 corridors           0           0 of 5800                   PASS
top signal wires in M7 corridors        0           0 of 27582                  PASS
port sides (stream, write, APB, scan)   0 off       16 of 602                   FAIL
engine pins on the north edge           0 off       0 of 566                    PASS
engine pin edges face the spine         6 of 6      6 of 6                      PASS
placed cells, engine                    25,000      28,958                      MISS
placed cells, top                       16,000      66,511                      MISS
======================================  ==========  ==========================  =======

The corridors are whole 3.6 um strips at a 10.8 um pitch that fit inside an
engine. Engines 0 and 3 hold 13 of them (34.7%), but engines 1, 2, 4 and 5
hold only 12 (32.0%), which is under a third. Nothing is reserved over the
spine, although the camera and display buses cross the whole block. No top
wire or strap uses a corridor. The 16 ports off their side are the scan
ports of engines 2 and 5 (chains 8 to 11 and 20 to 23), which the pin script
now places on the east edge. The final engine's utilization is 8 points
above the floorplan's because hold repair added cells. This is reported,
not failed, like the cell counts.

Seen to fail
------------

* Flat timing with an engine SPEF that lacks its first 2,000 nets: every
  session failed with 8,604 timed drivers without parasitics, and func FF
  hold read -1.1 ps. An engine SPEF cut before its name map gave "has no
  \*D_NET". With no sign-off folder for the engine, every session reported
  "missing .../layout/final.v".
* The targets check was run on a copy of ``5_cts.def`` with ``u_engine_1``
  moved 3 um east, ``m_axi_wdata[0]`` placed on the west edge and one M7
  wire added inside a corridor. Channels read 8.99 to 14.99 um (FAIL), the
  port rule found ``m_axi_wdata[0]`` (FAIL) and the wire check found the
  wire (1 of 1, FAIL). With no top DEF the check reported "is missing" and
  exited with 2.

The bad copies were made in a scratch folder by a short script and are not
kept.

Not done
--------

* Flat timing on sign-off's own SPEF of the final layouts. Sign-off has not
  yet run on them.
* The via shapes in the corridor check are squares of the wire's width at
  each via point. This finds a via in a corridor, but not a near miss at a
  corridor's edge.

Flat timing on the signed-off parasitics
----------------------------------------

``make flat-timing`` on sign-off's own netlists and parasitics of the engine
(run s3) and the top (run t17, its whole sign-off run), with the scan ports'
10% budget and the reset paths repaired in shift mode:

=====  ======  ===========  ==========
mode   corner  setup worst  hold worst
=====  ======  ===========  ==========
func   SS      +22.0 ps     +25.3 ps
func   FF      +211.5 ps    +8.9 ps
shift  SS      +164.4 ps    +25.3 ps
shift  FF      +507.7 ps    +8.9 ps
=====  ======  ===========  ==========

TNS is 0 in every session, so flat timing passes in both modes. Setup in
func mode is 30 ps below the top's own figure, on paths that end inside the
engines, which the top alone times only through the engine's view.
