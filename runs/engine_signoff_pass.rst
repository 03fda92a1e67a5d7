Engine sign-off, run s3
=======================

.. code-block:: text

   signoff run signoff/kwle_engine.toml --record

On the layout of run e15 (``make engine`` at the RTL freeze commit), six
minutes and about 10 GB.

.. code-block:: text

   SIGNOFF PASS kwle_engine: 27 passed; not applicable: frozen, antenna,
     rebuilt, levels, goals, faults, record
   figures: synth_cells=22001 die_area_um2=15254 core_area_um2=14988
     cell_area_um2=4458.3 wire_length_um=2.6612e+05 power_mw=96.494
     period_ns=0.943 setup_slack_ns=0.030864 hold_slack_ns=0.00884

Against run s2, the bench, gate-level runs and mutants now use the extended
benches, the static drop is 0.91% after the denser macro straps (run ir4),
and the figures are recorded in runs/signoff.csv. The die-area goal was added
to the configuration after this run started, so ``goals`` read N/A here.

What the run leaves out or estimates, as it notes: the SRAM and register-file
timing and power views are typical only, so paths that touch them and the
power and drop are estimates; glitch power is not counted; the kit has no
antenna rules and no LVS deck, so LVS traces metal to the cells' pins; the
DRC deck ran on 36 of 168 windows.
