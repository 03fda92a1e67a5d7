Top sign-off, slack and electrical
==================================

.. code-block:: text

   signoff run signoff/kwle_top.toml --only slack,electrical --out build/signoff_top_timing

First run (st1), on the layout of run t11 (the engine of run e14 by its
views): about seven minutes.

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 412 s
   FAIL  slack        41 of 42 items passed, 413 s
         fail setup/shift/SS: -0.30372 ns (at least 0), rst_n to
           u_writer.bresp_q[1]$_DFF_P_/D; 2270 of 24455 endpoints miss,
           by 230.1 ns in all
   figures: period_ns=0.943 setup_slack_ns=-0.30372 hold_slack_ns=0.009443

======  ===============  ===============  ==============
corner  setup func ns    setup shift ns   hold (both) ns
======  ===============  ===============  ==============
SS      +0.031           -0.304           +0.029
TT      +0.159           +0.080           +0.016
FF      +0.218           +0.294           +0.009
======  ===============  ===============  ==============

Cause: in shift mode ``scan_mode`` takes the reset synchronizers out of
circuit, and ``rst_n`` drives every reset straight, under the SDC's 943 ps
bound. The layout stages timed func mode only, with ``scan_mode`` held low,
so that path was never repaired: repair of limits had strung some thirty
buffers along it (1.228 ns). The layout stages now time ``scan_mode`` free
as well as ``scan_en`` (``free_test_ports`` in ``flow/corners.tcl``).

Second run (st2), on the layout of run t13 (``scan_mode`` timed free in the
stages, the engine of run e15), about seven minutes:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 398 s
   PASS  slack        42 of 42 items passed, 398 s
   figures: period_ns=0.943 setup_slack_ns=0.049034 hold_slack_ns=0.00906
   SIGNOFF PARTIAL kwle_top (not signed off): 2 passed; not run: ...

======  ===============  ===============  ==============
corner  setup func ns    setup shift ns   hold (both) ns
======  ===============  ===============  ==============
SS      +0.049           +0.156           +0.028
TT      +0.167           +0.383           +0.016
FF      +0.221           +0.508           +0.009
======  ===============  ===============  ==============

The top is timed by the engine's views, not flat; paths inside the engines
are not in these figures, and flat timing was not run.
