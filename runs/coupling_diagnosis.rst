Endpoints failing the coupling bound after the 1.0.1 ECO: run xd1
==================================================================

The coupling bound (flat timing of both levels at SS with every coupling
capacitance doubled) misses setup by 146.6 ps after the 1.0.1 ECO against
83.4 ps on the frozen layouts. This run sorts the failing endpoints by level,
net class and cause, and times the worst path of each group in five settings.
Nothing in the design or the flow was changed. Only setup at SS x2 was
diagnosed; hold at FF x0 was not.

Commands
--------

The path dumps come from one flat session of ``scripts/flat_timing.tcl``
each, at SS with ``COUPLING_FACTOR=2``, ``PATHS`` set, both modes, on the
ECO's and the frozen netlists and parasitics (``layout/final.v`` and
``parasitics/SS.spef`` of ``kwle_top_eco`` and ``kwle_engine_eco``, and of
``kwle_top`` and ``kwle_engine``). They equal the dumps the runs xc1 and xc2
were read from. The script then works in three steps:

.. code-block:: text

   python3 scripts/coupling_diagnosis.py ends   DUMPS --out-dir W
   # flat timing, PATH_PINS=W/ends_MODE_N.txt, ECO, SS x2
   python3 scripts/coupling_diagnosis.py pins   DUMPS --out-dir W \
       --frozen-engine-netlist .../kwle_engine/layout/final.v --timed MODE eco_x2 FILES
   # flat timing, PATH_PINS=W/pins_MODE_LAYOUT_N.txt: ECO x1 and x0, frozen x1 and x0
   python3 scripts/coupling_diagnosis.py report DUMPS --timed MODE SETTING FILES ... \
       --top-def build/eco/kwle_top/final/kwle_top.def \
       --engine-def build/eco/kwle_engine/final/kwle_engine.def \
       --top-spef .../kwle_top_eco/parasitics/SS.spef \
       --engine-spef .../kwle_engine_eco/parasitics/SS.spef -o xd1.txt

``DUMPS`` stands for ``--func-eco``, ``--func-frozen``, ``--shift-eco`` and
``--shift-frozen``. Four dump sessions and 15 timing sessions were run,
with four threads and 10 to 30 seconds each. The report takes about 15
seconds.

Two things of the timer shaped the steps. In one session it keeps the path
points of 1,023 paths only; the dumps' last 256 func endpoints come without
points. We time each failing endpoint again from its startpoint, at most
1,000 to a session, which gives back the same paths (the first 1,023 match
the dump line for line). Flat timing now writes its ``PATHS`` and
``PATH_PINS`` results in the timer's JSON form, with arrivals to four
significant digits (about 1 ps at 1 ns), so the script reads both that form
and the tab-separated one of the dumps.

The script stops with a message on a missing or empty file, a line or
report it cannot read, a dump without an endpoint, and a failing endpoint
with no path points or no ECO x1 timing. Seen on a dump with a cut point:

.. code-block:: text

   $ python3 scripts/coupling_diagnosis.py ends --func-eco .../p_func_eco.tsv \
       --func-frozen .../p_func_frozen.tsv --shift-eco bad/p_shift_eco.tsv \
       --shift-frozen .../p_shift_frozen.tsv --out-dir bad/out
   coupling_diagnosis: FAIL bad/p_shift_eco.tsv:4: point 'presetn|16.0|' is not pin|arrival|cell|net
   $ echo $?
   1

Rules
-----

An endpoint fails when its slack at SS x2 on the ECO's layouts is negative;
two func endpoints read ``-0.0`` and count. It is new when it is absent from
the frozen dump. The level is engine-internal when every pin of the path is
in one ``u_engine_N``, top-internal when none is, and crossing otherwise.

The net class is the first that applies: scan and APB (shift mode, a scan,
APB, ``presetn`` or ``pclk`` port at either end, or an end in ``u_regs`` or
``u_rst.u_apb_sync``), engine ports (the path passes an engine pin), spine
bus (a top net of the path has M7 wire in the DEF), fan-out tree (a net of
the path reaches 16 sinks or more, counted through the buffers and
inverters it feeds), and other logic.

The cause is read from the stage whose delay grows most from ECO x1 to ECO
x2. A stage is a driver's output arrival minus the previous driver's, so it
holds the wire before the cell. The launch is left out since it carries the
clock tree. The cause is wire length when that stage's nets (both sides of
an engine pin) are routed 100 um or more, else driver strength when the
cell is of size x1, x2, xp33 or xp5 or of the L threshold, else a strong
driver on a short net.

Counts
------

Func mode: 1,279 endpoints fail, 1,092 of them new. All 187 frozen failures
still fail and lose 41.3 ps on average (66.6 ps at most), their TNS going
from -2,803.5 to -10,518.8 ps. TNS here is summed from the dumps' slacks
rounded to 0.1 ps (-27,626.5 ps against -27,629.1 from the timer).

================  =====  =====  ======  =========  ======
func, level       count  new    worst   TNS        unique
================  =====  =====  ======  =========  ======
engine-internal   540    480    -87.3   -5,465.6   90
top-internal      455    341    -146.6  -15,345.6  455
crossing          284    271    -139.3  -6,815.3   265
================  =====  =====  ======  =========  ======

================  =====  =====  ======  =========  ======
func, class       count  new    worst   TNS        unique
================  =====  =====  ======  =========  ======
scan and APB      9      3      -139.3  -625.3     9
engine ports      276    269    -126.8  -6,224.5   257
spine bus on M7   444    331    -146.6  -15,129.9  444
fan-out tree      393    374    -87.3   -3,914.9   68
other logic       157    115    -29.8   -1,731.9   32
================  =====  =====  ======  =========  ======

========================  =====  =====  ======  =========  ======
func, cause               count  new    worst   TNS        unique
========================  =====  =====  ======  =========  ======
wire length               48     38     -86.8   -1,126.0   47
driver strength           1,142  982    -146.6  -24,122.0  689
strong driver, short net  89     72     -97.0   -2,378.5   75
========================  =====  =====  ======  =========  ======

Slack and TNS in ps. Unique counts the endpoints with the engine instance
taken off: the 540 engine-internal endpoints are 90 endpoints of the engine
six times over. The engine-internal failures are all fan-out trees (390)
or other logic (150); the top-internal ones are nearly all on the spine's
M7 buses (444 of 455).

Shift mode: 18 endpoints fail, all top-internal and all scan and APB by the
rule, 15 of them new. The 3 frozen failures lose 63.0 ps on average. Worst
-116.9 ps, TNS -547.7 ps. By cause 16 are driver strength and 2 wire length.
The paths start at ``presetn`` (into ``u_regs.apb_prdata``) and at
``rst_n`` (into ``cfg_width_q``, ``u_codes.u_table.tbl_addr`` and
``u_writer.bits_credit``).

Worst path
----------

``u_ingress.skid_valid`` to ``pix_data_q[3][18]``, func, the worst of the
top-internal, spine bus and driver strength groups. Stage delays in ps; the
growth columns are ECO x2 minus ECO x1 and ECO x0 minus frozen x0. C is the
net's total capacitance in the ECO's SPEF (``PIN_CAP NONE``, so wire only),
cpl its coupling share.

=====================  ======  ======  ======  ======  ======  =====  ======  ====  ===  ==  ===
stage                  frz x1  frz x0  ECO x0  ECO x1  ECO x2  x2-x1  upd x0  C fF  cpl  um  top
=====================  ======  ======  ======  ======  ======  =====  ======  ====  ===  ==  ===
launch QN, _010870_    560.2   507.2   519.4   576.3   629.7   53.4   12.2    10.6  67%  41  M7
rebuffer12556 INVx8    36.3    27.4    28.0    37.8    47.0    9.2    0.6     14.8  51%  80  M7
rebuffer12553 INVx5    21.2    17.8    18.2    22.1    26.2    4.1    0.4     2.6   41%  13  M5
rebuffer8569 BUFx6f    26.3    23.5    23.6    26.7    29.9    3.2    0.1     4.1   77%  15  M6
rebuffer12545 INVx5    31.9    28.0    28.4    32.8    37.1    4.3    0.4     8.1   41%  45  M5
_054263_ AO32x2        101.6   71.6    73.1    105.6   135.8   30.2   1.5     12.3  73%  47  M6
rebuffer6969 BUFx2 L   79.0    50.0    52.2    83.8    113.3   29.5   2.2     17.9  54%  84  M7
rebuffer13535 INVx2 L  85.1    37.6    40.3    93.6    144.0   50.4   2.7     22.2  72%  84  M7
rebuffer13536 INVx2 L  119.4   40.5    43.7    128.3   214.0   85.7   3.2     23.1  74%  86  M6
_055352_ AO32x1        107.0   60.0    62.4    112.0   155.0   43.0   2.4     0.8   62%  4   M4
arrival at D           1,168   863.7   889.4   1,219   1,532
slack                  164.3   431.4   416.6   127.8   -146.6
=====================  ======  ======  ======  ======  ======  =====  ======  ====  ===  ==  ===

The launch row is the clock's arrival at the register plus its clock to
output, and grows with the clock tree; its leaf is the one known to arrive
65 ps after the capturing leaf, on the frozen layout too, and it is left as
it is in this release. The capture clock moves with the factor as well,
which is why slack and arrival do not move by the same amount.

The other groups' worst paths (full tables in the script's report): an
engine's ``u_inbuf`` register to ``scan_out[11]`` (crossing, scan and APB,
-139.3 ps), ``u_engine_5/u_stats.tbl_rdata[34]`` to
``u_codes.u_table.odd_word[34]`` (engine ports, -126.8 ps),
``u_engine_3/u_stats.count_use[0]`` to ``u_pack.pair_high[12]``
(engine-internal fan-out tree, -87.3 ps), ``u_rst.u_core_sync.delay2`` to
``cfg_width_q[5][10]`` (wire length, -86.8 ps, through two BUFx3 on 101 and
106 um of M7), ``u_codes.u_table.sum_word[53]`` into the bank macro (other
logic, -29.8 ps), and ``presetn`` to ``u_regs.apb_prdata[30]`` in shift mode
(-116.9 ps, its last INVx1 stage growing 98.7 ps). All pins of all failing
paths exist in the frozen netlists, so every path was timed in all five
settings.

Findings
--------

The failures are the long top-level data paths, and the worst of them are
the spine's M7 buses behind the ``skid_valid`` enable tree: the top's own
paths carry 15.3 ns of the 27.6 ns TNS and the crossings another 6.8 ns,
while the engines add 5.5 ns, which is only 90 distinct endpoints repeated
over six instances. Most endpoints (1,142 of 1,279) are classed as driver
strength. On the worst paths the stage that grows most is an x1 or x2 cell,
often of the L threshold, driving 10 to 25 fF of wire over 40 to 90 um, of
which two thirds to three quarters is coupling. Nets of 100 um and more are the cause on only
48 endpoints. The update itself adds little on its own: with coupling left
out the worst path moves 25.7 ps from the frozen layout to the ECO's, and
its stages 0.1 to 3.2 ps each. Doubled, the same 10% more coupling
capacitance gives about 60 ps. The stages that grow most from x1 to x2 are
the last repeaters before the capture (``rebuffer13536`` +85.7 ps,
``rebuffer13535`` +50.4 ps), and the AND gates of the pixel enables
(``remap13858`` and ``remap12882``, 42 ps on 179 endpoints).

Read and not read
-----------------

Read: the four SS x2 dumps, the ECO's DEFs of both levels (connectivity,
cells and routed wire), the ECO's SS SPEF files for the nets of the failing
paths, the frozen engine netlist for its instances, and 15 PATH_PINS
timings. Not read: the frozen DEFs and SPEF files (the frozen top's DEF and
netlist equal the ECO's byte for byte; the frozen engine's were not
compared), the FF corner (each layout's SS, TT and FF SPEF files are the
same file), hold at FF x0, and the clock paths, whose arrivals the dumps do
not give. The ECO x1 and frozen timings are of the ECO x2 paths' pins, not
of each setting's own worst path.
