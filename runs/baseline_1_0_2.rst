Release 1.0.2 baseline: cells, hold buffers and power by class
===============================================================

Run cb1 breaks down the final layouts of run s14 (release 1.0.2, commit
``349b893``), frozen and after the ECO with the coupling repair, at both
levels. It gives the cells by class, the hold buffers by the driver their
path starts from and by what they drive, and the power by class from
sign-off's reports of the same run. Release 1.1's figures are meant to stand
beside these.

What was run
------------

``S`` is run s14's build folder and ``P`` the ASAP7 platform folder; the
outputs went to a scratch folder, so nothing in either build was written.
About 2 s for an engine and 9 s for a top.

.. code-block:: text

   python3 scripts/cell_breakdown.py --platform $P --glue "engine glue" \
       --def $S/kwle_engine/final/kwle_engine.def --netlist $S/kwle_engine/synth.v -o engine.txt --csv engine.csv
   python3 scripts/cell_breakdown.py --platform $P --split u_codes --glue "top glue" \
       --def $S/kwle_top/final/kwle_top.def --netlist $S/kwle_top/synth.v \
       --lef $S/kwle_engine/views/kwle_engine.lef -o top.txt --csv top.csv
   python3 scripts/cell_breakdown.py --platform $P --glue "engine glue" --level "kwle_engine after the ECO" \
       --def $S/eco/kwle_engine/coupling/final/kwle_engine.def --netlist $S/kwle_engine/synth.v \
       -o engine_eco.txt --csv engine_eco.csv
   python3 scripts/cell_breakdown.py --platform $P --split u_codes --glue "top glue" --level "kwle_top after the ECO" \
       --def $S/eco/kwle_top/coupling/final/kwle_top.def --netlist $S/kwle_top/synth.v \
       --lef $S/eco/kwle_engine/coupling/views/kwle_engine.lef -o top_eco.txt --csv top_eco.csv

The power figures were read from the ``figures`` key of sign-off's
``report.json`` in ``$S/signoff/kwle_engine``, ``kwle_top``,
``kwle_engine_eco`` and ``kwle_top_eco`` with a few lines of Python.

The walk back from a hold buffer
--------------------------------

The script walks back from each hold buffer's input through every buffer
and inverter that is not in synthesis's netlist (a master named ``BUF*``,
``HB*``, ``INV*`` or ``CKINV*`` with one signal input, of any class the
layout adds: hold, port, setup, slew and length repair, clock tree). The
first other driver sets the class:

==========================  ==========================================================
driver class                driver
==========================  ==========================================================
input port                  a DEF PIN of the level with direction INPUT
register                    an output of a cell whose LEF has a clock pin (flop or latch)
engine output (registered)  an output pin of a ``kwle_engine`` block at the top
macro                       an output pin of a fakeram or fakeregfile macro
logic                       any other cell, synthesis's own buffers and inverters included
==========================  ==========================================================

A hold buffer whose walk meets an unconnected input, a net with no driver
or with more than one, or a loop, stops the script with exit 1 and a
message naming the buffer. On s14's layouts the walks passed 3,389 cells in
the engine (2,710 hold buffers in chains, 448 port buffers, 231 setup
buffers) and 692 at the top; every register they met is a scan flop
(``SDFH*``).

Seen failing
~~~~~~~~~~~~

``tests/cases/cell_breakdown`` holds a tiny layout with seven hold buffers,
one from each driver class (through a port buffer, a setup buffer and an
inverter pair), and ``no_driver.def``, the same layout with the engine's
output pin taken off net ``n_e``. The good case gives the expected totals
(input port 1, register 2, engine output 1, macro 1, logic 2, one buffer
into an engine pin); the bad one exits 1 with
``cell_breakdown: FAIL: hold buffer hold5: net n_e has no driver``. Three
more edits of the good case, not committed, failed as meant:
``input A of rebuffer3 is unconnected``,
``the walk back loops (rebuffer3 -> rebuffer2 -> rebuffer3)`` and
``net n_l has 2 drivers``.

Cells by class
--------------

================================  ======  ======  ==============  ==============
class                             engine  top     engine, ECO     top, ECO
================================  ======  ======  ==============  ==============
synthesized logic                 21,695  41,892  21,695          41,892
spares                            144     144     144             144
clock tree                        311     569     311             569
port buffers                      565     273     565             273
hold buffers                      3,268   1,511   3,269           1,511
slew, load and length repair      8       102     8               104
setup repair buffers              1,847   7,656   2,020           8,481
logic rebuilt by repair           308     1,086   308             1,086
tie cells added by the layout     13      14      13              14
other                             0       0       0               0
**placed**                        28,159  53,247  28,333          54,074
================================  ======  ======  ==============  ==============

The placed counts equal the recorded ones (engine 28,159 and 28,333, top
53,247 and 54,074). The ECO added one hold buffer in the engine
(``hold7064``, a shift path in ``u_stats``) and resized 20 of them; it
added no hold buffer at the top.

Hold buffers by driver
----------------------

===============================================  ======  =====  ===========  ==========
driver class                                     engine  top    engine, ECO  top, ECO
===============================================  ======  =====  ===========  ==========
input port                                       1,060   17     1,060        17
register                                         934     244    935          244
engine output (registered)                       0       265    0            265
macro                                            0       0      0            0
logic                                            1,274   985    1,274        985
**all**                                          3,268   1,511  3,269        1,511
of logic, a register behind synthesis's buffer   343     9      343          9
into engine input pins                           n/a     0      n/a          0
in ``u_writer``                                  n/a     1,119  n/a          1,119
===============================================  ======  =====  ===========  ==========

No hold buffer at either level starts at a macro output, and none at the
top drives an engine's input pin.

Engine: driver by what they drive
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Frozen; after the ECO only the shift paths gain one buffer from a register
(165, total 3,269).

=============================================  ==========  ========  =====  =====
what they drive                                input port  register  logic  total
=============================================  ==========  ========  =====  =====
data input D                                   1,050       3         98     1,151
logic gate input                               0           712       503    1,215
macro input                                    0           58        670    728
scan input SI                                  10          154       0      164
mixed (four combinations)                      0           7         3      10
**all**                                        1,060       934       1,274  3,268
=============================================  ==========  ========  =====  =====

In the classes of the record "Cells by class and by unit": macro inputs
728, shift paths 164, data paths 2,366 (1,151 into D pins, 1,050 of them
from the input ports, and 1,215 into logic gates), and 10 mixed. By unit,
1,052 of the 1,060 buffers from input ports sit in ``u_inbuf`` and
``u_stats``.

Top: driver by what they drive
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Frozen and after the ECO alike.

================  ==========  ========  =============  =====  =====
what they drive   input port  register  engine output  logic  total
================  ==========  ========  =============  =====  =====
data input D      0           0         0              982    982
logic gate input  15          127       265            3      410
scan input SI     2           117       0              0      119
**all**           17          244       265            985    1,511
================  ==========  ========  =============  =====  =====

The 982 on data pins start at logic. Of the top's logic drivers, 879 are
``AO32x1`` cells, and 681 of the logic-driven buffers sit in ``u_writer``,
where the record "Cells by class and by unit" (section "What remains and
why") places the queues' enable muxes on the engines' words. What feeds
these cells was not walked.

By unit
~~~~~~~

Units as the script traces them; frozen. After the ECO the engine's
``u_stats`` has one more from a register (1,095).

==============  ==========  ========  =====  =====
engine unit     input port  register  logic  total
==============  ==========  ========  =====  =====
u_cache         0           86        34     120
u_ctrl          0           6         46     52
u_hash          0           404       387    791
u_history       0           56        210    266
u_inbuf         776         39        15     830
u_match         0           67        16     83
u_pack          4           5         3      12
u_stats         276         259       559    1,094
u_symbol        0           12        4      16
engine glue     4           0         0      4
==============  ==========  ========  =====  =====

==================  ==========  ========  =============  =====  =====
top unit            input port  register  engine output  logic  total
==================  ==========  ========  =============  =====  =====
u_codes             0           11        0              0      11
u_codes.u_build     0           11        0              8      19
u_codes.u_header    0           6         0              0      6
u_codes.u_table     0           3         6              36     45
u_ingress           15          6         0              242    263
u_regs              0           2         0              0      2
u_sequencer         0           4         0              0      4
u_writer            1           178       259            681    1,119
top glue            1           23        0              18     42
==================  ==========  ========  =============  =====  =====

Power by class
--------------

At TT on the workload's activity, from sign-off's reports of run s14, in
mW. Clock, sequential, combinational and macro power add up to the total;
leakage is part of them. The top's macro power holds its six engines and
its four SRAMs.

==================  ==============  ==========  ===========  ============
figure              engine          top         engine, ECO  top, ECO
==================  ==============  ==========  ===========  ============
total               31.756          218.967     31.950       220.639
clock               3.231           6.479       3.288        6.625
sequential          6.292           13.849      6.298        13.856
combinational       2.167           1.653       2.268        2.000
macro               20.066          196.987     20.096       198.158
leakage             0.029           0.092       0.033        0.132
cell area (um2)     4,367.2         8,060.5     4,384.7      8,191.8
placed cells        28,159          53,247      28,333       54,074
==================  ==============  ==========  ===========  ============

Not checked
-----------

* The walk stops at synthesis's buffers and inverters and calls them logic;
  behind 343 of the engine's and 9 of the top's there is a register, as the
  script's output also says. It does not walk on through logic, so the
  top's 982 hold buffers after the writer's muxes read "logic" although
  their data comes from the engines.
* "Register" is any cell with a clock pin; a clock gate or a latch would
  count as one. Only scan flops were met here.
* An engine's output is taken as registered, as the engine is built; the
  script does not look inside the engine's netlist.
* Whether each hold buffer is needed was not timed here, and nor was
  whether the top's launch delay would cover the engine's input ports.
* The power figures were read, not recomputed.
