Release 1.2 with four faults of the top mended (runs tf1, ly5 to ly7, nl3, s19, s20, rb4, ci19 to ci21)
=========================================================================================================

Four faults of release 1.2's top were found with legal input: the word that
the header shares with band 0 was never written once eight header bursts
waited for their responses, ``STATUS`` and the results were stale after
``presetn`` alone, ``ABORT`` was taken while the core was in reset, and an
``ABORT`` in pass two with a slow write port gave an engine more than four
credits. Each is mended in release 1.2's own copy of the unit
(``rtl/release_1_2/kwle_writer.sv``, ``kwle_regs.sv``); releases 1.0.2 and
1.1 keep ``rtl/``'s. The top was laid out again from the mended RTL, and
both levels were signed off again.

Tests (tf1)
-----------

Four top-bench tests, each after one of the existing runs of release 1.2's
design file (``+then``), since sign-off takes at most twelve runs a bench.
Run with a scratch design file naming ``rtl/``'s writer and register file
(before) and with release 1.2's (after), 20 seeds each way:

=================  =========================  ===============================================  ========
test               follows                    before the mend                                  after
=================  =========================  ===============================================  ========
response_hold      dr3                        ``part_fits`` fails in the writer, 20 of 20      20 pass
apb_reset_status   reset_apb                  ``STATUS`` 0x1 for 0xC after ``presetn``,        20 pass
                                              20 of 20
core_reset_abort   reset_core                 ``ABORT`` in core reset gives pslverr 0,         20 pass
                                              20 of 20
abort_slow_port    abort                      the packer's credits assertion, 20 of 20         20 pass
=================  =========================  ===============================================  ========

Both top design files then pass all 12 runs; release 1.2's top bench takes
37.9 s without the bound checkers (sign-off asks for 40 s). Part d of
``apb_reset_status`` (a result read first after a ``presetn`` held over
``PASS1_DONE``) failed in none of 48 attempts on the unmended RTL, and
``abort_slow_port`` sees the fault only through the assertion (tb/README.rst,
"What is not checked").

Layout
------

The engine's RTL did not change; its stages were rebuilt from unchanged
inputs, and its coupling stage ran again on the new net list. The top was
synthesized from the mended RTL and laid out with release 1.2's flow (run
ly5): 54,491 cells, setup +43.1 ps and hold +14.1 ps at the final stage.
Its nets differ, so ``make coupling-nets-1-2`` wrote both lists again (run
nl3: 884 top nets, 35 engine nets; flat bound before the stage -242.5 ps,
TNS -3,878.9 ps in func, -89.6 ps in shift). After the coupling stage:

==============================  =============  =============  =============  ============
coupling bound                  target         ly5            ly6            ly7, s20
==============================  =============  =============  =============  ============
func, every net                 -69.8 ps       -69.9          -48.0          -48.0
func TNS, every net             -1,278.3 ps    -895.4         -790.2         -790.2
func, data nets                 -53.5 ps       -62.8          -41.9          -41.9
func TNS, data nets             -798.4 ps      -832.7         -732.6         -732.6
shift                           no negative    +19.6          +19.7          +19.7
hold x0, every / data nets      -14.0 / -16.0  -6.1 / -10.9   -5.6 / -10.5   -5.6 / -10.5
==============================  =============  =============  =============  ============

On ly5 the misses lay on two paths alone, from the scan outputs of engines
2 and 5 (east) to the scan pins on the west edge: about 400 um in five
stages, coupling 0.6 to 0.8 of each net's capacitance. The stage had resized
every cell on them, which keeps their pins, so the nets kept their first
routes at single spacing::

   -69.9   u_engine_2/u_inbuf.g_entry[2].data[7] -> scan_out[8]
   -64.6   u_engine_5/u_inbuf.g_entry[2].data[7] -> scan_out[20]
   -43.9   u_writer.m_axi_wdata[107] -> m_axi_wdata[107]

Run ly6 adds a step to the stage (``flow/release_1_2/spaced_routes.tcl``):
listed nets at -100 ps or worse whose coupling share is at least 0.55 (ten
nets) are routed again with double spacing. All 12 figures then meet their
targets.

Run s19, a clean ``make signoff --record`` of ``639b690`` (ly6's layout,
equal to the one built here byte for byte), signed the engine off and failed
the top on its clocks check alone::

   fail port_skew/func/SS/clk 0.053363 ns (at most 0.04715),
        u_writer.queue_data[5][347]$_DFFE_PP_/CLK at 0.3766, mean 0.43; 3 of 629 port registers over

The queues' branch reaches its 3,072 flops about 50 ps before the rest of
the tree at SS (380 ps against 430 ps), which the clock plan chose to meet
the engines' outputs, and scan stitching by place made three of them the
first or last flop of a chain (``queue_data[5][347]`` takes ``scan_in[28]``).
Run ly7 adds a last step (``flow/release_1_2/port_skew.tcl``): registers that
a port reaches through logic, clocks and test controls aside, whose clock
arrives at SS more than 37 ps before their mean get a BUFx2 of their own on
the clock pin. It took the same three flops from 374 to 379 ps to 397 to
401 ps; the top's clocks check then passed 16 of 16, and sign-off's setup
and hold did not move (+56.5 / +14.6 ps).

Sign-off (s20)
--------------

Run s20, a clean ``make signoff SIGNOFF_RECORD=--record`` of ``c8d0faa`` on an
empty build folder (2,922 s): both levels SIGNOFF PASS, goals included, and
all 14 own steps pass. The top's final DEF equals the one built here.

=================================  ================  ================  ================
figure                             s18 (before)      s20 engine        s20 top
=================================  ================  ================  ================
verdict                            PASS, PASS        PASS (28)         PASS (29)
setup at SS, ps                    +62.7, +48.8      +62.7             +56.5
hold at FF, ps                     +11.3, +14.6      +12.6             +14.6
flat setup / hold, ps              +48.7 / +11.3                       +56.2 / +12.6
cells                              27,159, 54,763    27,179            54,524
cell area, um2                     4,245.3, 8,152.2  4,247.5           8,199.8
power at TT, mW                    31.575, 218.37    31.577            218.41
clock network at TT, mW            3.05, 6.77        3.05              6.69
static drop, sign-off              0.71%, 0.74%      0.71%             0.74%
own drop check, VDD / VSS          1.316% / 1.226%                     1.121% / 1.140%
engine input budget FF / SS, ps    53.4 / 104.7                        40.2 / 96.7
SLVT share (check-targets-1-2)     7.6%, 4.4%        7.6%              7.0%
workload, pixels a cycle                                               5.121
class cases, worst pass one                                            4.0
=================================  ================  ================  ================

The engine's figures move only by its coupling stage's new net list. The
top's clock network fell from 6.77 to 6.69 mW with the new netlist's tree,
still over 6.63 mW. No ECO was needed: the top is a new layout, and the
scripts of release 1.0.2's ECO stay in that release's own build.

Rebuilds and CI
---------------

Run rb4 rebuilt release 1.0.2 (``make rebuild-1-0-2``, 999 s) and release
1.1 (``make rebuild-1-1``, 589 s) from a fresh clone of ``fbd5e4e`` into an
empty build, under load: all 12 and all 8 final DEF and GDS files equal the
recorded digests.

Run ci19 ran ``.ci/run`` from a fresh clone of ``fbd5e4e`` with an empty
HOME: it passed in 2,418 s (40 minutes, beside runs s19 and rb4). It places
release 1.2's engine, checks its floorplan and proves it equal to its RTL,
signs off release 1.2's placed engine and synthesized top early, runs both
benches of release 1.2 with their bound checkers (12 and 12 runs), and
measures coverage on release 1.2: engine lines and branches 100% (1,144 and
389), top 99.04% of 2,915 lines and 97.81% of 1,187 branches. Run ci20 ran
it again from a fresh clone of ``c8d0faa`` beside run s20 and passed in
2,001 s, and run ci21 from a fresh clone of ``1cc93f9``, alone, in 1,741 s.

Not run
-------

The class sweep's worst images (runs csw1 to csw3) were not streamed on the
RTL benches. The cell breakdown by class and driver was not run on these
layouts. Releases 1.0.2's and 1.1's sign-offs were not run again; their
layouts rebuild byte for byte.
