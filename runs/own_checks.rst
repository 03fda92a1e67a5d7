Scan shift and unknown outputs after reset
==========================================

Two checks of our own, beside the sign-off: ``make scan-sim`` and
``make xcheck`` (``make xcheck-netlist`` on the synthesized netlists). The
benches and what they check are described in the testbench notes, sections
"Scan shift bench" and "Reset bench". Both drivers print one PASS or FAIL
line for each level and exit non-zero on a failure, a missing or unparsed
file, a run without exactly one result line, a time-out or a non-zero exit
of the simulator. Four threads.

Commands
--------

::

   make scan-sim SCAN_DIR=/var/cache/kwle/scan/run4 \
       SCAN_TOP_NETLIST=/var/cache/kwle/scan/top5/4_place.v
   make scan-sim SCAN_DIR=/var/cache/kwle/scan/run5 \
       SCAN_TOP_NETLIST=/var/cache/kwle/scan/top6/4_place.v
   make xcheck XCHECK_DIR=/var/cache/kwle/xcheck/run3
   make xcheck-netlist XCHECK_DIR=/var/cache/kwle/xcheck/run3

The top had no final netlist: its routing stopped after global routing on
a setup miss at SS. The top's scan runs therefore took netlists written by
``flow/netlist.tcl`` into a scratch folder, first from
``build/kwle_top/4_place.odb`` (stitched chains, no clock tree), then from
``6_groute.odb`` of the same run (clock tree and repair buffers in, about
16,000 more buffers), each with that run's ``chains.txt``. The engine's
netlist is the routed one in ``build/kwle_engine/final``.

Results
-------

================  =====================================================================  ======
check             figures                                                                result
================  =====================================================================  ======
scan-sim engine   4 chains (1433, 1434, 1434, 1434 flops), 2,932 shift cycles, all       PASS
                  5,735 scan flops on the chains, about 1 s
scan-sim top      28 chains: 0 to 23 through the six engines, 24 to 26 of 3476, 3477     PASS
                  and 3477 flops on ``clk``, 27 of 564 on ``pclk``; 7,018 shift cycles;
                  all 10,994 scan flops of the top on its chains (4 synchronizer flops
                  with an asynchronous reset stay off them), about 5 s; the same on
                  the placed and on the globally routed top
xcheck top rtl    647 ``clk`` and 118 ``pclk`` cycles, ``ID``, ``STATUS`` = ``IDLE``,     PASS
                  ``IRQ_ENABLE`` written and read back, a refused write
xcheck engine     ``bits_first`` and ``bits_last`` unknown in all 427 cycles after the    FAIL
rtl               reset; every other output known, both table reads on time and right
xcheck top        as on the RTL                                                          PASS
netlist
xcheck engine     as on the RTL: ``bits_first`` and ``bits_last`` unknown in all 427      FAIL
netlist           cycles
================  =====================================================================  ======

The engine's failure is real and stays in: ``kwle_pack`` loads
``bits_first`` and ``bits_last`` with ``bits_data`` and never resets them,
so they are unknown until the first output word. The top only reads them
with ``bits_valid``, so nothing unknown reaches the top's ports, but the
engine's ports do not meet the check. Resetting the two registers (a
scratch copy of ``kwle_pack`` with both set to 0 in reset) made the engine
pass: 427 cycles, two table reads.

Bad inputs
----------

Each check was seen to fail on scratch copies:

==============================================  =============================================================
input                                           outcome
==============================================  =============================================================
engine netlist, one flop's scan input left      FAIL: engine chain 0 all unknown (1,499 bits), and chains 0, 4,
open                                            8, 12, 16 and 20 at the top
engine netlist, scan inputs of two flops on     FAIL: engine chains 2 and 3 (748 and 668 bits wrong); 12 top
chains 2 and 3 swapped                          chains
top netlist, one flop of chain 24 bypassed      FAIL: "expected 3476 flops, not inverted; the output repeats
                                                the input after 3475, inverted"
a line of ``chains.txt`` with an extra word     FAIL: unparsed line
no top netlist, no simulator                    FAIL: missing netlist; simulator did not start
RTL with the reset of ``m_axi_awvalid``         FAIL: top, ``m_axi_awvalid`` unknown in all 647 cycles
removed (``kwle_writer``)
RTL with the reset of ``done`` removed          FAIL: engine, ``done`` unknown in all 427 cycles; top, ``STATUS``
(``kwle_ctrl``)                                 read as 0000000X
RTL with the reset of ``apb_pready`` removed    PASS: from an unknown start the register takes 0 at the first
(``kwle_regs``)                                 edge, since ``apb_psel`` is 0, so this copy behaves as the
                                                original
==============================================  =============================================================

Not covered
-----------

* The top's final netlist, and any change that detailed routing and
  later repair make to the chains. Run ``make scan-sim`` again once
  ``build/kwle_top/final/kwle_top.v`` exists.
* Timing: the netlists run without delays (the kit's models with their
  timing off), so shift at speed, hold on the chains and the phase of
  ``clk`` against ``pclk`` at the tester are left to the timing sign-off.
  Flop outputs carry 50 ps in the generated models.
* Capture: only shift is simulated; no pattern is captured, and
  ``scan_mode``'s reset bypass is only held, not tested.
* Chain order: a chain passes on its length and polarity; which flops it
  holds is not compared with the layout.
* The reset checks run one seed from all-unknown; RTL ``if`` on an
  unknown condition takes the ``else`` branch, so the RTL run can miss an
  unknown that the netlist run shows (both agree here). Only the listed
  control outputs, and APB read data, are judged; data outputs such as
  ``bits_data``, ``tbl_rdata`` outside a read and ``m_axi_awaddr`` are not.
* The reset of one domain alone, and resets during traffic, are left to
  the functional benches.

Final layouts
-------------

After the engine's word flags were given a reset, ``make xcheck`` and
``make xcheck-netlist`` pass at both levels (engine: 427 clk cycles and two
table reads; top: 647 clk and 118 pclk cycles). ``make scan-sim`` on the final
netlists of runs e15 and t17 passes: 28 chains in 7,018 shift cycles, all
5,735 scan flops of the engine and all 10,994 of the top on their chains, the
longest chain 3,477 flops. The four flops left off the chains are the
synchronizers' first two stages, which have an asynchronous reset.
