Mutants
=======

``signoff run signoff/NAME.toml --only mutants`` draws 30 mutants over all
modules and 20 more in control logic; the bars are 85% and 70%.

=========  ===============  ===============  ====================================
level      all              control          run
=========  ===============  ===============  ====================================
engine     27 of 30         16 of 20         first draw, bench as first written
top        24 of 30 (FAIL)  17 of 20         first draw, after the header fix
engine     27 of 30         18 of 20         with the extended benches
top        27 of 30         19 of 20         with the extended benches
=========  ===============  ===============  ====================================

The benches were extended for the survivors: a case whose repeats only
bucket candidates can find, in every band, with one bucket overfilled; long
holds of the write port, so that backpressure reaches the symbol queue; pass
two with all-zero code tables; resets while a word waits for its credit.

Survivors that stay, and why:

* bucket-index fold bit inverted: it renames buckets on every access, and
  the buckets are cleared at each pass, so no output can change;
* history grant and bank-request bits stuck: they change only the bank
  arbitration and add stalls (the workload drops from 4.732 to 4.660 pixels
  a cycle), and no run compares cycle counts with a recorded figure;
* a pack reset term and the writer's clear term: a reset or an abort always
  clears those registers before the next start;
* ``take_high`` bit 19 of a count: a count of 2^19 needs a longer run than
  the bench allows;
* ``d_valid`` in the hash unit: it differs only for a pixel that is not
  valid, which is masked downstream.
