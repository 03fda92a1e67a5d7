Top mutants: header word 0 under the mutant check's reading
===========================================================

The first ``signoff run signoff/kwle_top.toml --only mutants`` stopped before
drawing any mutant: with no mutant on, the bench failed on the RTL as the
check's front end reads it, in every run but one, although the same bench
passed in the RTL simulator.

.. code-block:: text

   ERROR workload: header word 0 (0xff00001fd0) written at cycle 13641,
     expected 02520900080f1e0005c59f2f00005804,
     actual   000000000000000005c59f2f00005804

Cause
-----

Bits 0 to 63 of word 0 come straight from the lead-in register at the start
of the build; bits 64 to 127 are written by the packer as 32-bit slots with
``hdr_data[32 * slot +: 32] <= gather[31:0]``. Under that front end none of
these slot writes took effect, so every word the packer finished lost them.

Fix
---

The slot writes, the final partial word and the lead-in slot select are
written as case statements on the two-bit slot. The top's twelve runs then
passed under both readings, and the mutant draw ran: 24 of 30 caught in the
draw over all modules (bar 85%), which left the survivors that the benches
are being extended for.

Not checked: whether synthesis read the scaled part-select the same way; the
top's netlist has no equivalence check yet.
