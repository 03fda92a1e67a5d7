Content classes on release 1.2 (run bc2)
========================================

Run bc2 repeats run bc1 (runs/bench_classes_1_1.rst) on release 1.2's RTL,
with release 1.2's expected outputs and lost cycles (``tests/cases_1_2``),
on the same 32 classes at 1,016 x 24.

What was run
------------

From the checkout at ``53a3fcb`` (release 1.2's front, schedule ``1.2`` of
the model), on Verilator with four build threads:

.. code-block:: text

   make bench-classes

The target takes the RTL and the runs from ``designs/kwle_engine_1_2.json``
and ``designs/kwle_top_1_2.json``, runs the engine bench's ``conflicts`` run
and the top bench's ``dr4`` run with ``+classes=full`` and the checkers
bound, and judges the budget. Both runs passed every functional check, and
every band's lost cycles at the ports were the model's stalls or one cycle
fewer (the band's end marker leaving the symbol queue early, tb/README.rst);
the stall counter equalled the model's stalls on every band (run ea5). The
target passed: every class meets the budget.

Full set
--------

=========  ==========  ============  ======  =======  ======  ======  ============
class      worst band  lost a pixel  bucket  history  pass 1  pass 2  bits a pixel
=========  ==========  ============  ======  =======  ======  ======  ============
screen     3           0.0671        0.0000  0.0672   5.025   5.025   1.53
photo      3           0.0387        0.0333  0.0055   5.203   5.161   23.30
random     0           0.0386        0.0342  0.0047   5.205   5.153   24.03
period_3   1           -0.0001       0.0000  0.0000   5.399   5.399   0.05
period_4   1           -0.0001       0.0000  0.0000   5.399   5.399   0.06
period_5   1           -0.0001       0.0000  0.0000   5.399   5.399   0.06
period_6   1           -0.0001       0.0000  0.0000   5.399   5.399   0.06
period_7   0           0.0022        0.0025  0.0000   5.392   5.392   0.06
period_8   1           0.2499        0.0008  0.2492   4.351   4.351   0.06
period_9   1           -0.0001       0.0000  0.0000   5.399   5.399   0.06
period_10  1           -0.0001       0.0000  0.0000   5.399   5.399   0.06
period_11  0           0.0000        0.0000  0.0002   5.398   5.398   0.06
period_12  0           0.0017        0.0012  0.0007   5.394   5.394   0.06
period_13  5           0.0000        0.0000  0.0001   5.399   5.399   0.06
period_14  0           0.0010        0.0012  0.0000   5.395   5.395   0.06
period_15  0           0.0042        0.0044  0.0000   5.387   5.387   0.06
period_16  1           0.2486        0.0000  0.2487   4.355   4.355   0.06
period_17  0           0.0010        0.0012  0.0000   5.395   5.395   0.07
period_18  0           0.0000        0.0000  0.0002   5.398   5.398   0.07
period_19  0           0.0000        0.0000  0.0002   5.398   5.398   0.07
period_20  0           0.0037        0.0039  0.0000   5.387   5.387   0.07
period_21  0           0.0025        0.0027  0.0000   5.390   5.390   0.07
period_22  0           0.0027        0.0030  0.0000   5.390   5.390   0.07
period_24  1           0.2482        0.0000  0.2483   4.357   4.357   0.07
period_32  1           0.2475        0.0000  0.2476   4.359   4.359   0.08
period_64  1           -0.0001       0.0000  0.0000   5.399   5.399   0.11
noise_2    2           0.1081        0.0000  0.1081   4.884   4.884   2.52
noise_3    0           0.2355        0.0002  0.2352   4.421   4.421   3.27
noise_4    1           0.2769        0.0107  0.2662   4.260   4.260   3.93
noise_6    1           0.3016        0.0215  0.2802   4.168   4.168   4.25
noise_8    0           0.3004        0.0153  0.2854   4.186   4.186   4.91
noise_16   5           0.2984        0.0183  0.2802   4.187   4.187   6.00
=========  ==========  ============  ======  =======  ======  ======  ============


A figure of -0.0001 is a band without a stall that ended one cycle early.
The worst band loses 0.302 cycles a pixel (six-colour noise), against 0.865
on release 1.1 (eight-colour noise). Periods that are multiples of eight
pixels keep about 0.25, all from the history: without a bank fold their
way streams still meet on one bank. The slowest frame streams 4.17 pixels a cycle in
both passes (six-colour noise), against 2.94 on release 1.1. Every class
codes within 32 bits a pixel, so every class is judged in pass two too.

Coded size against release 1.1, from the cases' reports: the workload
+0.18% (180,285 to 180,613 bits); screenshot +0.22%; photo, opaque random and
every periodic class unchanged; noise of 2, 3, 4, 6, 8 and 16 colours +0.69%,
+8.25%, -0.17%, -1.81%, +1.18% and -1.27%. Three-colour noise grows most,
since its two-pixel copies are the ones the far cap leaves out.

What was not run
----------------

The short form alone (three classes, in sign-off's benches) was not timed
here; run ea5 gives its times. The class figures are worst bands of one
image a class, not bounds.
