Top sign-off, whole runs
========================

Run st4: ``signoff run signoff/kwle_top.toml`` on the layout of run t17,
with the engine's passing run s3 as its hardened block. 25 checks passed in
about 21 minutes, DRC on 270 of the die's 1,350 windows among them.

.. code-block:: text

   SIGNOFF FAIL kwle_top (not signed off): 25 passed; failed: structure,
     crossings, power, ir, record
   figures: synth_cells=43493 die_area_um2=1.3013e+05 cell_area_um2=9419.7
     period_ns=0.943 setup_slack_ns=0.051984 hold_slack_ns=0.009186
     bench_pixels_per_cycle=4.732

Failing items and what followed
-------------------------------

* structure: ten constant outputs, the write address's low four bits and
  the burst length's upper six bits, which the write port's rules hold at 0.
  They are listed under ``[[allow]]`` with that reason.
* crossings: 664 crossings without an entry. The handshake levels are
  listed as synchronizers, the reset ports and each domain's reset seen in
  the other as reset crossings, and the configuration, command, status and
  result registers as data qualified by the synchronized requests. Rerun
  with ``--only structure,crossings``: both pass (7 of 7 and 8 of 8).
* power and ir: the command stops before running:

  .. code-block:: text

     error run: power.macro_mw: fakeregfile_128x64 must be a macro of the
       layout, with a power above zero

  The locked power table of the top names the register files, which lie
  inside the hardened engines, so the top's own layout has none of them.
  This stays open as a tool fault in signoff/pending; the project's own drop
  check of the top (``make ir-top``) stands in.
* record: the top had no row in runs/signoff.csv yet; run st5 records it.

Not judged by this run: timing inside the engines, which the flat timing
script covers, and the drop, as above.

Run st5
-------

``signoff run signoff/kwle_top.toml --record`` on the same layout, with the
crossings, constant outputs and the pending rows in place, about 25 minutes:

.. code-block:: text

   SIGNOFF OPEN kwle_top (not signed off): 27 passed; open: power, ir;
     not applicable: frozen, antenna, rebuilt, faults, record

Every check but power and ir passes, among them drc, lvs, routing, slack in
both modes at every corner, clocks, crossings, gate-level runs, mutants and
the levels check against the engine's passing run. Its figures are recorded
in runs/signoff.csv.
