Engine front mechanisms for release 1.2 (run mc1)
=================================================

Run mc1 makes the model's cycle estimate follow release 1.1's engine front
cycle for cycle and then compares candidate front mechanisms for release 1.2
on the content classes. No RTL was changed.

.. contents::
   :local:

The model against release 1.1's RTL
-----------------------------------

The cycle estimate now replays the hash unit (bucket reads, write-backs,
bypass and the bucket stall) and the history (pair write, streams,
arbitration and the history stall) register by register, from a per-pixel
trace of the engine algorithm: each pixel's bucket, its valid and near
candidates, the entries' positions, and which ways take a candidate and which
match. ``--engine-bench`` runs each band alone at full input rate from its
first running cycle, as the engine bench's lost-cycle runs do. Without it the
six-engine stream estimate runs as before, with the same engine front fed by
the shared stream.

The RTL side is the checker ``tb/kwle_engine_stall_counts.sv``, bound into
``kwle_engine``. It counts, for each pass, the cycles in which the front is
fed and not held but the stall register stops it, split by cause, and prints
them when ``done`` rises:

.. code-block:: text

   FIGURE stall_pass <instance> pass <1|2> sequence <n> width <W> pixels <P> cycles <C> held <H> starved <S>
   FIGURE stall_bucket <n>
   FIGURE stall_history <n>

A cycle whose stall both units raised counts as a bucket stall, as in the
model. The engine bench prints its own ``band B of CASE`` line before each
band, which gives the band of each group of lines.

The checker was bound into a scratch copy of the engine bench with one more
run, pass one of every band of a named case at full rate with no check of the
lost cycles. Pass one's counts were compared band by band with
``kwle_model IMAGE --engine-bench``:

==========================================================  ======  ===========
images                                                      bands   equal
==========================================================  ======  ===========
``lost_none_w8``, ``lost_known_w8``, ``lost_second_w8``     18      18
``cycle_ways_w56_h48``, ``cycle_bypass_w16_h96``            12      12
``workload_1440x24``, ``screen_64x48``, ``photo_96x24``,    30      30
``buckets_w128_h24``, ``dr3_long_copies``
periodic 3 to 22, 24, 32, 64, two patterns each             276     276
N-colour noise, N = 2, 3, 4, 6, 8, 16, two images each      72      72
screenshot, photo, opaque random, one each (192 x 96)       18      18
==========================================================  ======  ===========

Both counts agree on all 426 bands. The class images were written in the
build folder by a scratch script, since the class generator was not yet in
the repository. The bench's own ``conflicts`` run still passes with the
checker bound (``lost_known_w8``: 30 bucket and 30 history stalls in band 0,
60 and 60 in the others). The comparison was also run against the model
with a different bank fold, and it then reported 18 bands that differ, as it
should.

The committed cases do not change. Their expected outputs are written with
``--no-cycles``, and the model rewrites the same memory images, tokens,
histograms and reports for every case in the case list. The lost-cycle
cases' bucket stalls in the stream estimate are still 0, 30 and 60 a band,
which is what the case generator checks. The stream estimate of the workload
still gives 4.73 pixels a cycle.

Mechanisms
----------

``--schedule NAME`` selects the front. ``1.1`` is release 1.1's RTL. Other
names join items with ``+``:

================  ==========================================================  =================
item              mechanism                                                   added flops
================  ==========================================================  =================
``fold=MASK``     history bank is the XOR of word bit pairs, bit j of MASK    none
                  for bits 2j+1:2j (1.1 is ``fold=1``)
``order=GROUPS``  history request order: U urgent, S soon, T and D first and  none
                  second words of ways that have just taken, P prefetch, C
                  and E those of other ways, A early words (1.1 is
                  ``USTDPCEA``)
``early=N``       first word of the lowest N far candidates also read at the  about 67 a word
                  candidate stage, one cycle before today's read
``prefetch=4``    four words a stream                                         about 640
``bypass=8``      eight recent write-backs served from flops, each still      about 300
                  landing within four cycles of its read
``far=N``         at most N far candidates a pixel, lowest entry first        none (changes output)
``new=N``         at most N far candidates taken a pixel by ways whose run    none (changes output)
                  has ended
``skip=R[/J]``    no bucket read or write-back while a slot's run reached R   about 2 (changes output)
                  J pixels back (J = 6, the chooser stage's runs)
================  ==========================================================  =================

The rules that change the output depend on the pixels alone. ``far`` and
``skip`` are decided at the candidate and address stages. ``new`` depends on
which ways take, which is known only at the compare. Its history therefore
still reads every far candidate's first word and stalls only for the ways
that take one.

Folds were tried first, alone, for the worst periodic band's history loss.
``fold=0xd`` (bits 1:0, 5:4 and 7:6) gave the lowest worst period (0.291 at
period 8, against 0.744 at period 16 for 1.1), so the combinations use it.

Comparison
----------

Each schedule ran on six patterns of every period from 3 to 22 and of 24, 32
and 64 (W a multiple of the period, 96 rows), four images of each noise
class (192 x 96), two screenshots, two photos, two opaque random images and
``workload_1440x24``, all in ``--engine-bench`` mode. A class's figure is its
worst band over its images, in lost cycles a pixel. The size is the total
coded bits of the workload against 1.1. The area is 0.3 um2 a flop with its
mux.

=========================================================  ========  ========  ========  ========  ==========
schedule                                                   periodic  noise     other     workload  flops
                                                                                         size      (um2)
=========================================================  ========  ========  ========  ========  ==========
``1.1``                                                    0.744     0.863     0.215     0         0
``fold=0xd``                                               0.428     0.871     0.197     0         0
``prefetch=4``                                             0.428     0.913     0.213     0         640 (192)
``bypass=8``                                               0.744     0.863     0.215     0         300 (90)
``order=USTDCEP``                                          0.990     0.786     0.203     0         0
``early=2``                                                0.744     0.756     0.152     0         135 (40)
``early=4``                                                0.744     0.700     0.127     0         270 (81)
``far=1``                                                  0.428     0.173     0.065     +1.19%    0
``far=2``                                                  0.428     0.426     0.123     +0.64%    0
``far=3``                                                  0.497     0.674     0.177     0.00%     0
``new=1``                                                  0.744     0.757     0.158     +0.43%    0
``skip=16``                                                0.249     0.863     0.197     +0.21%    0
``skip=64`` with ``fold=0xd``                              0.291     0.871     0.192     +0.19%    0
A: ``fold=0xd+early=2+far=3+order=USTDCEPA+skip=64``       0.292     0.528     0.111     +0.20%    135 (40)
B: ``fold=0xd+early=2+far=2+order=USTDCEPA+skip=64``       0.109     0.285     0.063     +0.80%    135 (40)
C: ``fold=0xd+early=2+far=2+order=USTDCEPA+bypass=8``      0.191     0.285     0.062     +0.64%    435 (130)
D: ``fold=0xd+early=4+far=3+new=2+order=USTDCEPA``         0.235     0.477     0.071     +0.14%    1,210 (363)
``+bypass=8+prefetch=4``
=========================================================  ========  ========  ========  ========  ==========

By class and cause, in lost cycles a pixel (bucket / history), with each
class's coded size against 1.1:

================  ===============  ==============================  ==============================
class             1.1              A                               B
================  ===============  ==============================  ==============================
periodic 5        0.200 / 0.001    0.004 / 0.043                   0.004 / 0.004
periodic 6        0.332 / 0.001    0.006 / 0.079                   0.007 / 0.051
periodic 7        0.428 / 0.000    0.011 / 0.087                   0.012 / 0.020
periodic 8        0.000 / 0.497    0.000 / 0.292                   0.000 / 0.109
periodic 12       0.084 / 0.249    0.003 / 0.094                   0.004 / 0.024
periodic 16       0.062 / 0.744    0.001 / 0.179                   0.002 / 0.085
periodic 20       0.001 / 0.248    0.001 / 0.029                   0.001 / 0.019
periodic 24       0.000 / 0.741    0.001 / 0.105                   0.001 / 0.046
periodic 32       0.001 / 0.737    0.001 / 0.034                   0.001 / 0.000
periodic 64       0.031 / 0.482    0.001 / 0.002                   0.001 / 0.000
noise 2           0.000 / 0.243    0.000 / 0.133, +0.10%           0.000 / 0.079, +0.52%
noise 3           0.006 / 0.556    0.013 / 0.357, +3.18%           0.024 / 0.184, +6.14%
noise 4           0.002 / 0.721    0.006 / 0.452, +0.31%           0.013 / 0.230, -1.06%
noise 6           0.002 / 0.823    0.005 / 0.512, -0.67%           0.015 / 0.263, -0.35%
noise 8           0.004 / 0.861    0.010 / 0.524, +0.14%           0.020 / 0.264, +0.07%
noise 16          0.009 / 0.769    0.013 / 0.476, -0.80%           0.025 / 0.266, -1.53%
screenshot        0.000 / 0.215    0.000 / 0.111, -0.62%           0.000 / 0.063, +0.11%
photo             0.038 / 0.021    0.041 / 0.009, 0.00%            0.041 / 0.004, 0.00%
opaque random     0.036 / 0.019    0.037 / 0.007, 0.00%            0.038 / 0.003, 0.00%
workload          0.020 / 0.120    0.020 / 0.085, +0.20%           0.020 / 0.055, +0.80%
================  ===============  ==============================  ==============================

The periods not listed are never the worst of their class in any of the
three schedules. Release 1.1's periodic losses are worse than the earlier unit
runs' 0.42 because these images include periods that are multiples of 8
pixels, where every way and the row above read one bank. A fold alone
mends those. Periods 5 to 7 lose on the buckets, and either the longer
bypass or the skip rule mends them.

Noise stays the hard class. Its loss comes from new candidates whose first
word does not get its bank in the one cycle before the compare. Deeper
prefetch and a fold do not reach it, and deeper prefetch makes it worse,
since the words it reads ahead are mostly not used. Early first words and
putting the candidates before the prefetch each take off about a tenth.
Only fewer candidates a pixel bring it under 0.40. ``far=2`` does so, and
``far=3`` does not (0.53 with everything else).

Recommendation
--------------

No set we tried meets all three limits: every class at or below 0.40, at most
+0.5% on the workload, and about 200 flops. The area is not what stops it.
The output budget is.

* Set B (``fold=0xd``, early first words for two candidates, order
  ``USTDCEPA``, ``far=2``, ``skip=64``) puts every class at or below 0.40 and
  leaves margin (worst 0.285, six-colour noise 0.27). It adds about 135
  flops, 40 um2, which fits the room. The workload grows by 0.80%, over the
  budget. This is our choice if the budget can be raised to about 0.8%.
* Set A is the same with ``far=3``. It is the best we found within the
  budget (+0.20%) and the room. Periodic content is at 0.29 and every other
  class at or below 0.11, but noise stays at 0.36 to 0.53 for N = 3 to 16.
* A bigger front without further rules does not fix noise. Set D has about
  1,210 flops and still loses 0.48 on noise.

``far=2`` costs the workload 0.64% on its own, and ``skip=64`` adds 0.16%.
Replacing the skip rule by the eight-entry bypass (set C) gives +0.64% for
300 more flops, so that trade does not fit the room either.

What was not run
----------------

* Only the schedules in the tables were run. Other folds with a later
  order, other skip thresholds and lags, and a cap on far candidates that
  applies only while runs are short were not tried. The last of these may
  cut ``far=2``'s cost on the workload.
* The new mechanisms are modelled, not built. Their flop counts are
  estimates, and the fold and the early read add logic to the history's
  arbitration path that has not been timed.
* Agreement with the RTL was checked for release 1.1's schedule only, in
  pass one at full rate and on images of at most 34,560 pixels. The stream
  estimate was not compared with the top bench.
* The class images are scratch images of 192 x 96 and are not committed.
  Their worst bands are worst over a few seeds, not bounds.
