Timing with the coupling capacitances doubled and left out: runs xc1 and xc2
============================================================================

Sign-off times every net with its extracted coupling capacitances grounded
once, and no limit of the specification asks for crosstalk; the layout's
repair leaves out its buffering against crosstalk (tools/README.rst). This
probe measures how far crosstalk could move the worst paths, with the
project's flat timing (both levels' netlists and sign-off's parasitics, the
top's constraints) and one factor on every coupling capacitance of both
levels' SPEF files:

.. code-block:: text

   make coupling-timing                       # frozen, run xc1
   make coupling-timing FLAT=... TOP_SIGNOFF=build/signoff/kwle_top_eco \
        ENGINE_SIGNOFF=build/signoff/kwle_engine_eco   # after the ECO, run xc2

Factor 2 at SS stands for every neighbour switching against the path, and
factor 0 at FF for every neighbour switching with it. Both are taken on
every net at once, clock nets included, with no timing windows, so they
are far beyond what a crosstalk analysis with aggressor alignment would
give; the layout tool here has none. Four threads, about ten seconds a run,
on the build of runs s9 to ste5. In the extraction of the frozen top at SS
the coupling entries sum to 90.3 pF against 63.5 pF of capacitance to
ground; of the 2,314,170 coupling entries, 1,861,262 come in pairs, listed
under both of their nets, and 409,252 under one net only.

===  =====  ======  ======  =========  ==========  ==========  =========
run  mode   SS x1   SS x2   SS x2 TNS  FF x1 hold  FF x0 hold  FF x0 TNS
===  =====  ======  ======  =========  ==========  ==========  =========
xc1  func   +28.3   -83.4   -2,803.3   +8.6        -14.5       -544.4
xc1  shift  +190.4  -47.1   -55.7      +8.6        -14.5       -544.4
xc2  func   +22.9   -146.6  -27,629.1  +9.8        -14.1       -425.1
xc2  shift  +165.9  -116.9  -547.9     +9.8        -14.1       -425.1
===  =====  ======  ======  =========  ==========  ==========  =========

Setup slack in ps at SS, hold slack in ps at FF; the x1 columns are the flat
timing of ``make signoff`` (runs st11 and ste5). Hold at SS with factor 2
stays at +23.8 ps (+23.5 after the ECO) and setup at FF with factor 0 at
+241.9 ps (+240.3).

Data nets only: runs xc3 and xc4
--------------------------------

``make coupling-timing-data`` takes the factor on data nets alone: it writes
copies of both levels' SPEF files (``scripts/spef_coupling.py``) in which
every clock net keeps its coupling as extracted (the clock ports' nets, the
tree's ``clknet_*`` and ``clkmacro_*`` nets, and every net driven by a clock
buffer or a clock gate: 571 nets at the top and 321 in the engine), and
times them with each coupling grounded once, as sign-off does. The script
stops on a factor outside 0 to 2 and on a ``*CAP`` line it cannot read
(seen on a written file with a five-field line). About a minute a run.

===  =====  ======  =========  ==========  =========
run  mode   SS x2   SS x2 TNS  FF x0 hold  FF x0 TNS
===  =====  ======  =========  ==========  =========
xc3  func   -79.5   -2,581.0   -16.4       -666.0
xc3  shift  -48.1   -57.1      -16.4       -666.0
xc4  func   -142.1  -24,583.8  -16.3       -557.1
xc4  shift  -118.2  -554.5     -16.3       -557.1
===  =====  ======  =========  ==========  =========

xc3 is the frozen design, xc4 the design after the ECO. Keeping the clock
nets as extracted changes the worst figures by 5 ps or less: the data
paths' own wires carry the effect.

What the worst paths are (``build/flat/coupling*/*.setup`` and ``*.hold``):

* Setup, factor 2: ``u_ingress.skid_valid`` through the spine's buffered
  enable tree into the pixel registers ``pix_data_q`` (-83.4 ps, -79.5 with
  the clock as extracted), an engine's ``u_inbuf`` register to
  ``scan_out[11]``, and an engine's ``u_stats.tbl_rdata`` into
  ``u_codes.u_table``. On the worst path the data arrives 242 ps later with
  the data nets' coupling doubled (1,410.3 ps after the edge against
  1,168.4 ps as sign-off times it, read with ``report_checks -through
  rebuffer13536/Y`` in the same flat session): from the register's clock pin
  to the endpoint it takes 690 ps as extracted and 932 ps doubled, the long stages
  through ``rebuffer6969``, ``rebuffer13535`` and ``rebuffer13536`` most.
  Its launching leaf's clock arrives 65 ps after the capturing leaf's in
  either case. In shift mode the worst is the APB reset ``presetn`` into
  ``u_regs``.
* Hold, factor 0: the stream's data inputs ``s_axis_tdata`` into
  ``u_ingress.main_data`` (the port budget of zero at the registers' mean
  clock arrival), the same paths that read +1.7 ps and more in the top's
  timing model without its driving cell.
* The ECO's layouts, extracted with the kit update's 10% more capacitance
  on M1 to M7, read about 63 ps worse at SS with factor 2.

Reading: the design meets its limits with each coupling grounded once, as
sign-off times it. Under the extreme bound it misses setup by up to 83 ps
(147 after the ECO) and hold by up to 16.4 ps; how much of that a real
aggressor alignment would leave was not measured. This is a weakness listed
in the README and the integration notes, not a pending row, since no limit
asks for it. Not done: a crosstalk analysis with timing windows, and the
repair's own buffering against crosstalk on the frozen layout.

Release 1.0.2: the bound before and after the coupling repair
-------------------------------------------------------------

Release 1.0.2 repairs the paths that fail the bound by ECO at both levels
(runs/coupling_repair.rst). ``make coupling-bound``, a step of ``make
signoff``, now runs ``coupling-timing`` and ``coupling-timing-data`` on
sign-off's parasitics of the release's ECO layouts and compares the figures
with the frozen design's (``scripts/coupling_bound.py``; it fails on a
miss, as ``make ci-scripts`` shows on a written case). Clean ``make
signoff`` of commit ``2797151`` (run s12), in ps:

=====  ====================  ======  =========  =========  ========  ===============
mode   figure                frozen  1.0.1 ECO  1.0.2      target    step
=====  ====================  ======  =========  =========  ========  ===============
func   SS x2, worst          -83.4   -146.6     -69.8      -83.4     pass
func   SS x2, TNS            -2,803  -27,629    -1,278.3   -2,803.3  pass
func   data nets, worst      -79.5   -142.1     -53.5      -79.5     pass
func   data nets, TNS        -2,581  -24,584    -798.4     -2,581.0  pass
shift  SS x2, worst          -47.1   -116.9     +43.6      -47.1     pass
shift  SS x2, TNS            -55.7   -547.9     0.0        -55.7     pass
shift  data nets, worst      -48.1   -118.2     +43.5      -48.1     pass
shift  data nets, TNS        -57.1   -554.5     0.0        -57.1     pass
both   FF x0 hold, worst     -14.5   -14.1      -14.0      -14.5     pass
both   FF x0 data, worst     -16.4   -16.3      -16.0      -16.4     pass
=====  ====================  ======  =========  =========  ========  ===============

The failing endpoints by level and net class, classed by the diagnosis's
rules (run xd1) on each layout's own dump and DEFs, follow; the 1.0.2 dumps
are flat timing of run s12's sign-off parasitics, the others those of run
xd1. In func mode the repair takes the failing endpoints from 1,279 to 160:
the top's spine buses from 444 to 73 (worst -146.6 to -33.7 ps), the
engines' ports from 276 to 9, and the engines' fan-out trees from 393 to
36. The worst is now a crossing path, ``u_engine_0/u_stats.tbl_rdata[35]`` to
``u_codes.u_table.even_word[35]`` (-69.8 ps), and the worst of the top's own
is -33.7 ps, into a code bank's address. In shift mode no endpoint fails.

.. include:: coupling_bound_1_0_2.rst

Reading: the bound now meets the frozen design's figures in both modes, on
every net and on data nets alone, and hold with the coupling left out is
within them too. Its worst hold paths are unchanged, the stream's inputs
into ``u_ingress``, which the repair does not touch. The bound is still no
crosstalk analysis; it doubles every coupling at once.
