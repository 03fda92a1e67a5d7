Portability: the tools' own words kept in tools/
=================================================

Question: do the layout scripts keep to OpenROAD's commands and options,
and do the tools' own names, commands and options stand only in tools/?

What was run (2026-12-24, on ``4c52554`` and then on each later commit):

- OpenROAD's ``help`` for every command that the layout scripts
  (``flow/``), the flat and drop scripts (``scripts/*.tcl``) and the
  constraints call, compared with the options written after it; the
  layout tool's guide for its list of own commands. The comparison was a
  one-off script; ``scripts/option_audit.py`` (below) now does the same by
  asking OpenROAD itself.
- Found: four options that OpenROAD does not have, in 14 places:
  the extraction's timing option (12 places in the layout, ECO, coupling,
  views and view-path scripts), the extraction's fault option (flat
  inputs), the port-buffer keeping option and the tree builder's skew
  bound (clock-tree stage). No own command of the layout tool stood
  outside tools/. Three records named the router's finishing command and
  the extraction's fault option by the tool's own words.
- Change (``4c52554``, ``ba37940``): the four calls became procedures in
  ``tools/pnr_procs.tcl``, which ``flow/common.tcl`` sources through
  ``LAYOUT_PROCS`` and without which every layout script stops; the
  records were reworded. No setting changed: the engine's FF view written
  with the new scripts equalled run s13's byte for byte, and run s14 (a
  clean ``make signoff`` of ``349b893``) rebuilt all 12 final DEF and GDS
  files equal to run s13's.

The checks that keep it so, both in ``make portability`` and in ``make
ci-scripts``:

- ``scripts/check_portability.py`` with ``tools/own_words.txt`` (the four
  tools' names, the layout tool's own commands from its guide, the own
  options that the layout tool's procedures and hooks use, the synthesis
  tool's own commands, the equivalence job's keys and the layout tool's
  message prefix): every committed file outside tools/ and every commit
  message. On ``4c52554``'s tree it reports 19 hits; on ``349b893`` none
  (56 words, 924 files, 139 messages). Its written bad case
  (``tests/cases/portability``) must fail.
- ``scripts/option_audit.py``: each option written after an OpenROAD
  command in ``flow/*.tcl``, ``scripts/*.tcl`` and ``constraints/*.sdc``
  is asked of OpenROAD in a session with no design (its error STA-0562
  means the command has no such option); an option refused alone is asked
  again in the call as written, since some belong to a form that another
  option chooses (``define_pdn_grid -macro`` with ``-cells``, ``-halo``,
  ``-orient``). On ``4c52554``'s tree it finds the four options above; now
  none (147 options of 59 commands in 32 files). Its written bad case
  (``tests/cases/option_audit``) must fail.

Limits, not checked:

- The word list holds what the guide and this audit found; an own option
  of the synthesis tool or the simulator that stands outside tools/ is
  found only if listed. The simulator's options stand in ``tools/tools.mk``
  (``SIM``) and were not listed one by one.
- The option audit judges OpenROAD as installed here (version 26Q2). It
  finds commands only at the start of a line or after ``[``, ``{`` or
  ``;``, and a command's options up to its closing bracket; a command
  built in a variable or passed through ``eval`` is not seen.
- ``scripts/ir_top.tcl`` runs on OpenROAD and gives ``report_power`` the
  option ``-corner``, which this OpenROAD accepts though its help names
  ``-scene``.
