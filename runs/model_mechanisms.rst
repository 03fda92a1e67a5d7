Engine front mechanisms for release 1.2 (runs mc1 to mc3)
=========================================================

Run mc1 makes the model's cycle estimate follow release 1.1's engine front
cycle for cycle and then compares candidate front mechanisms for release 1.2
on the content classes. Run mc2 then looks for a rule on the far candidates
that keeps set B's throughput within the output budget. No RTL was changed.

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

Candidate rules within the output budget
----------------------------------------

Run mc2 starts from set B and looks for a rule on the far candidates that
keeps its throughput and brings the workload within +0.5% of release 1.1. The
rules depend on the pixels alone, as ``far`` and ``skip`` do, and each says
which earlier pixel it reads, so that the RTL can know it at the candidate
stage. The existing items are unchanged. Their reports are byte for byte
those of the model before this run for seven schedules, among them 1.1, A, B
and D, on five images, with and without ``--engine-bench`` and with
``--no-cycles``.

New items
~~~~~~~~~

In the table, L is the longest run of the six slots (distance 1, row above
and the four ways) after the compare of pixel i − J, the value that ``skip``
tests for pixel i. A far candidate is a valid candidate at a distance above 8.

===============================  ================================================================  ===============
item                             rule for pixel i                                                  judged at
===============================  ================================================================  ===============
``widen=R/N[/J]``                the far cap is N instead of ``far``'s while L ≥ R                 i − J (J = 6)
``narrow=R2``                    with ``widen``, the wider cap holds only while L < R2             i − J
``same=MASK[/J]``                a far candidate is dropped before the cap when its distance is    i and i − J
                                 the width (bit 0) or the distance of a way whose run was not 0
                                 after pixel i − J (bit 1)
``prefer=free``                  the cap keeps the candidates of ways whose run was 0 after        i − J
                                 pixel i − J first, then the others, lowest entry first in each
===============================  ================================================================  ===============

Comparison
~~~~~~~~~~

Every schedule ran in ``--engine-bench`` mode on mc1's scratch images and on
the 37 committed class cases (``tests/cases/class_*``, 1016 x 24 and
248 x 48), which between them cover every period from 3 to 22 and 24, 32 and
64, noise with 2, 3, 4, 6, 8 and 16 colours, screenshots, photos and opaque
random images. A class's figure is its worst band over both sets, and its
bucket and history losses are that band's. Set B's noise figure reads 0.294
here, against 0.285 in run mc1, because the class case of eight-colour noise
is slightly worse than the scratch images. All schedules below share
``fold=0xd+early=2+order=USTDCEPA``, which is left out of their names.

=============================================  ========  ========  ========  ========
schedule                                       periodic  noise     other     workload
                                                                             size
=============================================  ========  ========  ========  ========
B: ``far=2+skip=64``                           0.109     0.294     0.063     +0.80%
``far=2+skip=32``                              0.109     0.294     0.065     +0.85%
``far=2+skip=128``                             0.109     0.294     0.062     +0.80%
``far=2``                                      0.428     0.294     0.062     +0.64%
``far=2+skip=64+same=1``                       0.109     0.296     0.072     +0.78%
``far=2+skip=64+same=3``                       0.325     0.299     0.078     +0.92%
``far=3+skip=64+same=1``                       0.292     0.530     0.129     +0.14%
``far=3+skip=64+same=3``                       0.325     0.526     0.129     +0.28%
``far=4+skip=64+same=1``                       0.325     0.720     0.145     +0.19%
``far=4+skip=64+same=3``                       0.325     0.713     0.141     +0.29%
``far=2+skip=64+prefer=free``                  0.325     0.372     0.069     +0.81%
``far=2+skip=64+prefer=free+same=3``           0.325     0.370     0.085     +0.89%
``far=2+skip=64+widen=2/3``                    0.292     0.494     0.109     +0.15%
``far=2+skip=64+widen=3/3``                    0.292     0.337     0.104     +0.20%
``far=2+skip=64+widen=4/3``                    0.292     0.300     0.097     +0.24%
``far=2+skip=64+widen=5/3``                    0.292     0.294     0.088     +0.20%
``far=2+skip=64+widen=6/3``                    0.292     0.294     0.081     +0.38%
``far=2+skip=64+widen=8/3``                    0.292     0.294     0.073     +0.43%
``far=2+skip=64+widen=12/3``                   0.292     0.294     0.070     +0.78%
``far=2+skip=64+widen=4/4``                    0.325     0.304     0.123     +0.23%
``far=2+skip=64+widen=6/4``                    0.325     0.294     0.101     +0.39%
``far=2+skip=16+widen=5/3``                    0.125     0.294     0.081     +0.42%
``far=2+skip=64+widen=5/3+narrow=12``          0.109     0.294     0.079     +0.35%
E: ``far=2+skip=64+widen=5/4+narrow=12``       0.109     0.295     0.094     +0.18%
=============================================  ========  ========  ========  ========

Dropping duplicates does not help. ``same=1`` changes the workload by only
0.02%. ``same=2`` costs both size and periodic throughput. We take this to
mean that a way's distance judged six pixels back is often stale by the time
the candidate arrives, so that the rule drops candidates that would have
started new runs. With ``far=3`` or ``far=4`` the duplicate rules leave noise
at 0.53 to 0.72, no better than set A. Preferring the ways that were free six
pixels back raises noise to 0.37 and periodic content to 0.33, and recovers
no size. The skip threshold hardly matters to the workload between 32 and
128.

A wider cap while runs are long recovers most of what ``far=2`` costs. From
a threshold of 5 up, noise keeps ``far=2``'s figure while the workload gets
most of its size back, which suggests that noise seldom has runs that long
and the workload's extra candidates matter mostly next to copies. With a
threshold of 2 or 3 noise moves back towards set A. A cap that stays wide
for the long runs puts the periodic figure back at set A's 0.29 (period 8).
Closing the window at 12 with ``narrow`` gives each period exactly set B's
figure, so the periodic stalls come from pixels whose runs are already past
12.

The workload's size moves by up to 0.2% between neighbouring thresholds, so
single figures should not be read too finely. Over the neighbours of the
chosen rule all stay within the budget:

======  ================  ================  ================
R       R2 = 10           R2 = 12           R2 = 14
======  ================  ================  ================
4       +0.27%            +0.25%            +0.19%
5       +0.28%            +0.18%            +0.19%
6       +0.44%            +0.41%            +0.42%
7       +0.45%            +0.41%            +0.42%
======  ================  ================  ================

These are ``widen=R/4+narrow=R2``. With R = 4 noise reads 0.304, and with
R2 = 14 period 9 reads 0.126. The same grid with a cap of 3
(``widen=R/3+narrow=R2``) gives +0.23% to +0.43% for R = 4 to 6. Judging L
eight pixels back instead of six (``widen=5/3/8+narrow=12``) gives +0.17%,
with period 9 at 0.126.

By class and cause, in lost cycles a pixel (bucket / history), with each
class's coded size against 1.1 (periodic sizes do not change under any of
these schedules):

================  ===============  ========================  ========================  ========================
class             1.1              B                         ``widen=5/3+narrow=12``   E
================  ===============  ========================  ========================  ========================
periodic 3        0.000 / 0.000    0.000 / 0.012             0.000 / 0.012             0.000 / 0.012
periodic 4        0.000 / 0.000    0.000 / 0.016             0.000 / 0.016             0.000 / 0.016
periodic 5        0.200 / 0.000    0.004 / 0.004             0.004 / 0.043             0.004 / 0.043
periodic 6        0.332 / 0.000    0.007 / 0.051             0.007 / 0.051             0.007 / 0.051
periodic 7        0.428 / 0.000    0.012 / 0.019             0.012 / 0.019             0.012 / 0.019
periodic 8        0.001 / 0.498    0.000 / 0.109             0.000 / 0.109             0.000 / 0.109
periodic 9        0.111 / 0.001    0.002 / 0.015             0.002 / 0.015             0.002 / 0.015
periodic 10       0.100 / 0.000    0.002 / 0.043             0.002 / 0.043             0.002 / 0.043
periodic 11       0.181 / 0.001    0.005 / 0.020             0.005 / 0.020             0.005 / 0.020
periodic 12       0.000 / 0.249    0.004 / 0.023             0.004 / 0.023             0.004 / 0.023
periodic 13       0.077 / 0.000    0.002 / 0.012             0.002 / 0.012             0.002 / 0.012
periodic 14       0.143 / 0.000    0.004 / 0.039             0.004 / 0.039             0.004 / 0.039
periodic 15       0.200 / 0.000    0.001 / 0.082             0.001 / 0.082             0.001 / 0.082
periodic 16       0.001 / 0.743    0.001 / 0.085             0.001 / 0.085             0.001 / 0.085
periodic 17       0.176 / 0.000    0.005 / 0.011             0.005 / 0.011             0.005 / 0.011
periodic 18       0.111 / 0.000    0.000 / 0.087             0.000 / 0.087             0.000 / 0.087
periodic 19       0.052 / 0.002    0.002 / 0.071             0.002 / 0.071             0.002 / 0.071
periodic 20       0.150 / 0.149    0.003 / 0.028             0.003 / 0.028             0.003 / 0.028
periodic 21       0.143 / 0.000    0.004 / 0.078             0.004 / 0.078             0.004 / 0.078
periodic 22       0.136 / 0.000    0.002 / 0.078             0.002 / 0.078             0.002 / 0.078
periodic 24       0.000 / 0.742    0.002 / 0.074             0.002 / 0.074             0.002 / 0.074
periodic 32       0.000 / 0.737    0.000 / 0.008             0.000 / 0.008             0.000 / 0.008
periodic 64       0.000 / 0.488    0.000 / 0.008             0.000 / 0.008             0.000 / 0.008
noise 2           0.000 / 0.243    0.000 / 0.079, +0.66%     0.000 / 0.095, +0.35%     0.000 / 0.096, +0.24%
noise 3           0.004 / 0.552    0.023 / 0.173, +6.70%     0.022 / 0.182, +6.54%     0.022 / 0.190, +6.46%
noise 4           0.000 / 0.721    0.007 / 0.250, -0.82%     0.007 / 0.255, -0.83%     0.004 / 0.260, -0.85%
noise 6           0.001 / 0.823    0.010 / 0.279, -0.68%     0.010 / 0.280, -0.66%     0.010 / 0.282, -0.66%
noise 8           0.001 / 0.864    0.012 / 0.283, +0.35%     0.012 / 0.283, +0.36%     0.012 / 0.283, +0.36%
noise 16          0.006 / 0.769    0.022 / 0.263, -1.47%     0.022 / 0.263, -1.47%     0.022 / 0.263, -1.46%
screenshot        0.000 / 0.215    0.000 / 0.063, +0.69%     0.000 / 0.079, +0.14%     0.000 / 0.094, +0.16%
photo             0.038 / 0.018    0.041 / 0.002, 0.00%      0.041 / 0.002, 0.00%      0.041 / 0.002, 0.00%
opaque random     0.034 / 0.019    0.038 / 0.001, 0.00%      0.038 / 0.001, 0.00%      0.038 / 0.001, 0.00%
workload          0.000 / 0.120    0.000 / 0.055, +0.80%     0.000 / 0.069, +0.35%     0.000 / 0.073, +0.18%
================  ===============  ========================  ========================  ========================

Three-colour noise grows by about 6.5% under set B and under both new sets.
The stream estimate of the workload gives 5.08 pixels a cycle with set E,
against 5.19 with set B.

The rule for the RTL
~~~~~~~~~~~~~~~~~~~~

Set E is ``fold=0xd+early=2+far=2+order=USTDCEPA+skip=64+widen=5/4+narrow=12``.
It meets all three limits: every class at or below 0.40 (worst 0.295,
eight-colour noise), +0.18% on the workload, and set B's flops with a few
more. Its far cap is set B's with one flag:

* For pixel i, the flag is set when some slot's run after the compare of
  pixel i − 6 has reached 5 and no slot's run has reached 12. The six slots
  are distance 1, the row above and the four ways. For i < 6 the flag is
  clear.
* With the flag clear, only the far candidates of the two lowest entries
  that have one are kept, as in set B. With the flag set, every far
  candidate is kept.
* A candidate that is not kept is neither fetched nor compared. Candidates
  at distance 1 to 8 are never counted. The early first words are still
  those of the two lowest far candidates, and the skip rule (a run of 64 at
  pixel i − 6) is unchanged.

The flag reads the same runs as the skip rule's, so it is formed beside it
and travels with the pixel to the candidate stage, one flop a stage. We
estimate about 5 flops, with two run compares against constants and a
select between the two-candidate and the full enable mask. If the cap of
four is harder to build than a cap of three, ``widen=5/3+narrow=12`` keeps
the cap at 3 and gives +0.35%, with the same periodic figures.

What was not run
~~~~~~~~~~~~~~~~

* The rules are modelled, not built, and the flop count is an estimate. The
  timing of the flag's path from the compare to the address stage was not
  checked.
* The output budget rests on one workload image of 1440 x 24. Under set E
  the small committed cases ``screen_64x48``, ``dr3_opaque_screen`` and
  ``dr4_alternating_rows`` move by −1.1% to +1.3% against 1.1, within 0.2%
  of set B. No larger screen content was run.
* Only the thresholds in the tables were run. Lags other than 6 and 8, caps
  with more than two levels, and duplicate rules judged closer than six
  pixels were not tried.
* The class figures are worst bands over a few images of each class, not
  bounds.

Area-driven variants
--------------------

Schedule E's RTL adds about 320 um2 to the engine, where the floorplan leaves
about 60. Three parts make up most of it. The fold ``0xd`` lets each
stream's two prefetch holders take a word from any of the four banks, so ten
64-bit holders need 4:1 muxes (about 130 um2). The early first words need
their compares (about 60 um2). The fold and the early group add to the
arbitration (about 110 um2). Run mc3 looks for the schedule that drops the
most of these and still keeps every class at or below 0.40.

A fold on bank bit 1 alone
~~~~~~~~~~~~~~~~~~~~~~~~~~

One new item keeps bank bit 0 equal to word bit 0, which is also the holder
index, so that each holder is still filled from one of two banks:

==================  ==========================================================  ===========
item                bank of history word w (bits 9:0)                           added flops
==================  ==========================================================  ===========
``fold1=MASK``      bank[0] = w[0], bank[1] = w[1] XOR the parity of            none
                    (w AND MASK). MASK names word bits 9:2 only.
==================  ==========================================================  ===========

``fold1=0x44`` thus gives bank[1] = w[1] ^ w[2] ^ w[6]. With ``fold`` left at
its default, as in every run below, bank[0] is w[0]. The item does not
change the output.

The existing items are unchanged. The mc2 model and the new one give byte
for byte the same reports for 1.1, ``fold=0xd``, A, D and E on four images
(the workload, ``screen_64x48``, a period-16 and an eight-colour noise
image), in ``--engine-bench`` mode, in the stream estimate and with
``--no-cycles``. Set E's class figures below are those of run mc2.

Comparison
~~~~~~~~~~

Every schedule ran on the images of run mc2 (mc1's scratch images, the 37
class cases as committed and ``workload_1440x24``), in ``--engine-bench``
mode, with the same worst-band figures. All schedules below share
``far=2+order=USTDCEPA+skip=64+widen=5/4+narrow=12``, which is left out of
their names, so every one of them codes the workload at +0.18% against 1.1.
Neither the fold nor the early words change the output. The period or colour
count of the worst band is given in brackets.

=====================================  ===========  ===========  ========  ========
schedule                               periodic     noise        other     workload
                                                                           size
=====================================  ===========  ===========  ========  ========
E: ``fold=0xd+early=2``                0.109 (8)    0.295 (8)    0.094     +0.18%
``fold=0xd+early=1``                   0.109 (8)    0.335 (8)    0.120     +0.18%
``fold=0xd+early=0``                   0.109 (8)    0.394 (8)    0.148     +0.18%
``early=2`` (no fold)                  0.250 (8)    0.271 (16)   0.083     +0.18%
``early=1`` (no fold)                  0.250 (8)    0.303 (6)    0.115     +0.18%
F: ``early=0`` (no fold)               0.250 (8)    0.366 (6)    0.145     +0.18%
``fold1=0x60+early=2``                 0.237 (64)   0.283 (16)   0.103     +0.18%
``fold1=0x44+early=2``                 0.220 (20)   0.292 (16)   0.087     +0.18%
``fold1=0xa0+early=2``                 0.222 (24)   0.287 (8)    0.087     +0.18%
``fold1=0x10+early=2``                 0.275 (64)   0.288 (16)   0.095     +0.18%
``fold1=0x04+early=2``                 0.374 (16)   0.295 (16)   0.120     +0.18%
``fold1=0x60+early=1``                 0.237 (64)   0.319 (6)    0.128     +0.18%
``fold1=0x44+early=1``                 0.220 (20)   0.324 (16)   0.116     +0.18%
``fold1=0x10+early=1``                 0.276 (64)   0.320 (16)   0.122     +0.18%
``fold1=0x40+early=0``                 0.237 (64)   0.381 (8)    0.159     +0.18%
``fold1=0x44+early=0``                 0.220 (20)   0.381 (8)    0.137     +0.18%
``fold1=0x10+early=0``                 0.276 (64)   0.379 (6)    0.153     +0.18%
``early=2`` with order ``USTDPCEA``    0.250 (8)    0.302 (16)   0.084     +0.18%
``early=0`` with order ``USTDPCEA``    0.250 (8)    0.427 (8)    0.151     +0.18%
=====================================  ===========  ===========  ========  ========

All 63 masks of word bits 2 to 7 were run with ``early=2``. Their worst
band lies between 0.283 (``0x60``) and 0.374 (``0x04``, ``0x08`` and
``0x0c``). The table gives the best of them and the single bits 2 and 4.

Without the skip rule a missing fold cost period 8 0.50 in run mc1. With
``skip=64`` it costs 0.25, and every period that is a multiple of 8 pixels
stops at that figure (0.244 to 0.249, nearly all of it history stalls). Every other
period then loses no history cycles at all, where the fold ``0xd`` lost up
to 0.09 on them. Noise does better without a fold, by 0.02 to 0.03. None of
the ``fold1`` masks beats having no fold on the worst band. They trade the
multiples of 8 for other periods and lose a little on noise, which matches
the view that a fold only helps where the skip rule has not already stopped
the lockstep streams.

The first early word takes about 0.06 off noise and the second 0.03 to
0.04, with or without a fold. The request order matters as much as the
first early word. Without early words, 1.1's
order ``USTDPCEA`` puts noise at 0.43, and ``USTDCEPA`` (which is then
``USTDCEP``) brings it to 0.37.

By class and cause for the schedules without a fold, in lost cycles a pixel
(bucket / history). The coded sizes are those of set E in run mc2:

================  ===============  ===============  ===============  ===============
class             E                ``early=2``      ``early=1``      F: ``early=0``
================  ===============  ===============  ===============  ===============
periodic 8        0.000 / 0.109    0.001 / 0.249    0.001 / 0.249    0.001 / 0.249
periodic 16       0.001 / 0.085    0.001 / 0.248    0.001 / 0.248    0.001 / 0.248
periodic 24       0.002 / 0.074    0.000 / 0.248    0.000 / 0.249    0.000 / 0.249
periodic 32       0.000 / 0.008    0.000 / 0.248    0.000 / 0.248    0.000 / 0.248
periodic 64       0.000 / 0.008    0.001 / 0.244    0.001 / 0.244    0.001 / 0.244
other periods     at most 0.087    at most 0.012    at most 0.012    at most 0.012
noise 2           0.000 / 0.096    0.000 / 0.064    0.000 / 0.108    0.000 / 0.166
noise 3           0.022 / 0.190    0.023 / 0.165    0.019 / 0.226    0.014 / 0.302
noise 4           0.004 / 0.260    0.011 / 0.219    0.008 / 0.279    0.005 / 0.349
noise 6           0.010 / 0.282    0.024 / 0.232    0.015 / 0.288    0.015 / 0.351
noise 8           0.012 / 0.283    0.015 / 0.248    0.010 / 0.292    0.009 / 0.356
noise 16          0.022 / 0.263    0.016 / 0.256    0.014 / 0.287    0.012 / 0.346
screenshot        0.000 / 0.094    0.000 / 0.083    0.000 / 0.115    0.000 / 0.145
photo             0.041 / 0.002    0.041 / 0.002    0.040 / 0.005    0.038 / 0.018
opaque random     0.038 / 0.001    0.038 / 0.000    0.037 / 0.006    0.034 / 0.019
workload          0.000 / 0.073    0.000 / 0.043    0.000 / 0.065    0.000 / 0.089
================  ===============  ===============  ===============  ===============

The cheapest schedule
~~~~~~~~~~~~~~~~~~~~~

Set F is ``far=2+order=USTDCEPA+skip=64+widen=5/4+narrow=12``. It is set E
with the history bank left as in release 1.1 (bank = w[1:0]) and with no
early first words. It drops all three of the parts above. The holders keep
their 2:1 muxes, there are no early compares, and the arbitration has
neither the fold nor the early group. What stays over 1.1 is the skip rule,
the far cap with its widen flag, and the request order, which serves the
first and second words of ways that have not just taken (C and E) before
the prefetch (P). Its worst band is 0.366 (six-colour noise), with periodic
content at 0.250 and the workload at +0.18%, as with set E.

Set F meets the aim of 0.37 but leaves only 0.034 under the limit, and its
noise figure is a worst over a few images. If more margin is wanted, one
early word (``early=1``, no fold) gives 0.303 for one word's compare and an
early group of one request. Two early words without a fold give 0.271,
better than set E on every class except the multiples of 8.

What was not run
~~~~~~~~~~~~~~~~

* The variants are modelled, not built. The area shares are those of set
  E's RTL, and what each variant saves was not synthesized.
* ``fold1`` masks with bits 8 and 9, and ``fold1`` with other orders, were
  not run. Folds were run with the rest of set E only.
* Sizes other than the workload were not run, since none of these items
  changes the output.
* The class figures are worst bands over a few images of each class, not
  bounds. Set F's noise margin rests on them.
