Engine sign-off, whole run
==========================

.. code-block:: text

   signoff run signoff/kwle_engine.toml --out build/signoff_engine_full

Run s2 (last)
-------------

On the layout of run e15 (``build/kwle_engine/final``), about six minutes.

.. code-block:: text

   SIGNOFF FAIL kwle_engine (not signed off): 27 passed; failed: record;
     not applicable: frozen, antenna, rebuilt, levels, goals, faults
   figures: synth_cells=22001 die_area_um2=15254 core_area_um2=14988
     cell_area_um2=4458.3 wire_length_um=2.6612e+05 power_mw=96.494
     period_ns=0.943 setup_slack_ns=0.030864 hold_slack_ns=0.00884
   ERROR record: runs/signoff.csv has no row for kwle_engine: run once with
     --record, and commit it

Every check but ``record`` passed, bench, equivalence, rtl, gate
simulation, power and drop among them.

======  ==========  ==========
corner  setup ns    hold ns
======  ==========  ==========
SS      0.031       0.025
TT      0.227       0.015
FF      0.310       0.009
======  ==========  ==========

Shift mode: setup +5.557 ns at SS, hold +0.009 ns at FF. Clock latency
0.199 ns, skew 0.018 ns, clock slew 28.6 ps, port skew 0.011 ns. Static
drop 0.912% against the engine's limit of 1.0%, at 96.5 mW. 0 router and
0 DRC markers.

Run s1 (first)
--------------

On the layout of run e10, with the netlist and configuration of that time.
The run took about six minutes and 10 GB at most.

Verdict
-------

.. code-block:: text

   SIGNOFF FAIL kwle_engine (not signed off): 19 passed; failed: bench,
     coverage, mutants, gatesim, equiv, rtl, power, ir, record;
     not applicable: frozen, antenna, rebuilt, levels, goals, faults
   figures: synth_cells=21985 cell_area_um2=4422.4 wire_length_um=2.5209e+05
     period_ns=0.943 setup_slack_ns=0.028285 hold_slack_ns=0.006244

Every layout, timing and deck check passed: placement, grid, macros,
routing (0 router violations), lvs, drc (0 markers), parasitics,
electrical, slack, corners, clocks, constrained, sdc, exceptions, size and
structure. Slack in both modes:

======  ==========  ==========
corner  setup ns    hold ns
======  ==========  ==========
SS      0.028       0.028
TT      0.215       0.016
FF      0.296       0.006
======  ==========  ==========

Clock latency 0.203 ns, skew 0.028 ns, clock slew 38.5 ps, port skew
0.016 ns.

Failing items
-------------

* bench, coverage, mutants, gatesim, power: the bench does not build in
  Verilator, so nothing ran; ir needs the power run.

  .. code-block:: text

     error run: make exited with 2: Vbench___024root__0.cpp:1407:17: error:
       '__Vtrigprevexpr_hd73941b3__0' was not declared in this scope

* equiv and rtl: the scan flops and the chains are compared as function.
  The configuration has no ``[[inserted]]`` entry for the scan that the
  layout adds (``scan_en`` held at 0, ``scan_in*`` and ``scan_out*``
  rewired), so every register's next state differs.

  .. code-block:: text

     fail outputs: 4 of 202 outputs differ from the synthesised netlist:
       scan_out[0], scan_out[1], scan_out[2], scan_out[3]
     fail registers: 5735 of 5735 registers' next states differ from the
       synthesised netlist

  rtl also pairs 732 RTL registers with none of the netlist, such as
  ``u_history.word_data[4][127]`` against ``u_history.word_data[0][0][0]``
  in the netlist; that naming is synthesis's, and may fail rtl once scan
  is declared.
* record: ``runs/signoff.csv`` has no row for the engine yet (a run with
  ``--record``).
