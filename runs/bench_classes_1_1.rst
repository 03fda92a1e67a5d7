Content classes on release 1.1 (run bc1)
========================================

Run bc1 measures release 1.1's RTL by content class on both benches, as the
budget of the specification (section "Throughput") asks: at most 0.40 lost
cycles a pixel in an engine's worst band, and 4.0 streamed pixels a cycle at
the top. The cases are those of ``tests/gen_classes.py`` (tb/README.rst,
section "Content classes"). Release 1.1 is expected to miss the budget on
periodic content and few-colour noise, and the run is there to show where and
by how much, so that release 1.2 can be judged on the same bench.

What was run
------------

From the checkout at ``adee676`` with the class bench of this record in the
working tree, on Verilator with four build threads:

.. code-block:: text

   make bench-classes-short CLASS_RELEASE=1.1
   make bench-classes CLASS_RELEASE=1.1

``CLASS_RELEASE=1.1`` takes the RTL and the runs from ``designs/kwle_engine.json``
and ``design.json``. Each target runs the engine bench's ``conflicts`` run and
the top bench's ``dr4`` run with ``+classes=short`` or ``+classes=full`` and
with the stall counter (``tb/kwle_engine_stall_counts.sv``) and the other
checkers bound. Both runs passed every functional check, histograms and
memory images included. Each target then failed, as intended, on the budget.

The engine figure is the band's lost cycles at the ports over its streamed
pixels, priming included. The bucket and history columns are the stall
counter's counts over the same pixels. The top's figures are the workload's
measure, streamed pixels over the cycles from the first to the last beat of
each pass, with the write port always ready.

Full set
--------

32 classes at 1,016 x 24 (bands of 4,064 pixels after three priming rows):

=========  ==========  ============  ======  =======  ========  ========  ============
class      worst band  lost a pixel  bucket  history  pass one  pass two  bits a pixel
=========  ==========  ============  ======  =======  ========  ========  ============
screen     5           0.1384        0.0000  0.1385   4.664     4.664     1.53
photo      4           0.0526        0.0332  0.0195   5.134     5.113     23.30
random     4           0.0509        0.0295  0.0215   5.146     5.096     24.03
period_3   1           -0.0001       0.0000  0.0000   5.399     5.399     0.05
period_4   1           -0.0001       0.0000  0.0000   5.399     5.399     0.06
period_5   1           -0.0001       0.0000  0.0000   5.399     5.399     0.06
period_6   1           -0.0001       0.0000  0.0000   5.399     5.399     0.06
period_7   1           0.1426        0.1427  0.0000   4.746     4.746     0.06
period_8   1           0.4987        0.0008  0.4980   3.646     3.646     0.06
period_9   0           0.0000        0.0000  0.0002   5.398     5.398     0.06
period_10  0           0.0000        0.0000  0.0002   5.398     5.398     0.06
period_11  0           0.0005        0.0000  0.0007   5.398     5.398     0.06
period_12  3           0.2496        0.0003  0.2494   4.353     4.353     0.06
period_13  5           0.0001        0.0000  0.0003   5.399     5.399     0.06
period_14  1           0.0713        0.0714  0.0000   5.052     5.052     0.06
period_15  3           0.2001        0.1999  0.0003   4.526     4.526     0.06
period_16  1           0.4969        0.0000  0.4970   3.651     3.651     0.06
period_17  0           0.0591        0.0588  0.0005   5.108     5.108     0.07
period_18  0           0.0000        0.0000  0.0002   5.398     5.398     0.07
period_19  0           0.0005        0.0000  0.0007   5.398     5.398     0.07
period_20  3           0.2995        0.1504  0.1492   4.190     4.190     0.07
period_21  1           0.1429        0.1429  0.0001   4.745     4.745     0.07
period_22  1           0.1361        0.1361  0.0001   4.772     4.772     0.07
period_24  1           0.7423        0.0000  0.7424   3.148     3.148     0.07
period_32  1           0.4941        0.0000  0.4942   3.657     3.657     0.08
period_64  2           0.4883        0.0000  0.4885   3.672     3.672     0.11
noise_2    1           0.2307        0.0000  0.2309   4.413     4.413     2.50
noise_3    1           0.5488        0.0000  0.5489   3.523     3.523     3.02
noise_4    4           0.7091        0.0007  0.7085   3.206     3.206     3.94
noise_6    4           0.7724        0.0022  0.7701   3.091     3.091     4.33
noise_8    1           0.8653        0.0014  0.8639   2.941     2.941     4.85
noise_16   2           0.7586        0.0038  0.7548   3.120     3.120     6.08
=========  ==========  ============  ======  =======  ========  ========  ============

Every class codes at most 32 bits a pixel, so every one is judged in both
passes.

Short form
----------

The five worst classes of the full set at 248 x 48 (bands of 1,984 pixels),
the form that release 1.2's design files add to the benches:

=========  ==========  ============  ======  =======  ========  ========  ============
class      worst band  lost a pixel  bucket  history  pass one  pass two  bits a pixel
=========  ==========  ============  ======  =======  ========  ========  ============
period_16  2           0.7412        0.0000  0.7415   3.027     3.027     0.13
period_24  2           0.4934        0.0005  0.4931   3.509     3.509     0.14
noise_4    3           0.6921        0.0007  0.6914   3.111     3.111     3.86
noise_6    2           0.8178        0.0012  0.8169   2.898     2.898     4.34
noise_8    5           0.8328        0.0014  0.8314   2.884     2.884     4.95
=========  ==========  ============  ======  =======  ========  ========  ============

Periods 16 and 24 swap places against the full set, since 248 is 8 x 31 and
the way streams' bank alignment depends on where the rows break.

Misses
------

Ten of the 32 classes miss both budgets, each in the engine and in both
passes at the top:

============  ===================  =========================  ==================
class         worst lost a pixel   over 0.40                  pixels a cycle
============  ===================  =========================  ==================
noise_8       0.865                +0.465                     2.94
noise_6       0.772                +0.372                     3.09
noise_16      0.759                +0.359                     3.12
period_24     0.742                +0.342                     3.15
noise_4       0.709                +0.309                     3.21
noise_3       0.549                +0.149                     3.52
period_8      0.499                +0.099                     3.65
period_16     0.497                +0.097                     3.65
period_32     0.494                +0.094                     3.66
period_64     0.488                +0.088                     3.67
============  ===================  =========================  ==================

The worst class, 8-colour noise, streams at 2.94 pixels a cycle, 26.5% below
the 4.0 required. The classes that pass keep some margin: period 20 at 0.300
and 4.19 pixels a cycle, period 12 at 0.250 and 4.35, noise_2 at 0.231 and
4.41, and the screenshot-like class at 0.138 and 4.66.

Every miss is a history stall. Bucket stalls stay below 0.004 a pixel in all
ten. The bank-aligned periods (8, 16, 24, 32 and 64 pixels, way distances a
multiple of 8 apart) lose 0.49 to 0.74 cycles a pixel to the history banks.
Periods 7, 14, 15, 17, 21 and 22 lose to the buckets instead (0.06 to 0.20),
and period 20 to both. The small periods 3 to 6, and 9 to 11, 13, 18 and 19,
lose almost nothing. The earlier unit runs' 0.42 for periodic content (period
3 to 22) is therefore not one figure: within 3 to 22 the worst is period 8 at
0.499, and the aligned periods beyond 22 are worse still. Few-colour noise
loses 0.55 to 0.87 from three colours up, against the 0.83 measured before
for six colours (0.772 here).

The lost cycles at the ports and the stall counter's bucket and history
stalls agree to one cycle on every band: 168 of the 192 bands read one cycle
below the counter. The small periods read -1 with no stall at all, so the
difference lies in the fixed 278 cycles that the bench takes off, which hold
for the lost-cycle cases but are one cycle less at the end of most class bands.
The band's last token does not decide it (bands ending in a literal read both
ways).

Time
----

==========================================  ========  ===========================================
target or run                               seconds   notes
==========================================  ========  ===========================================
``make bench-classes-short``                160       both benches built with the checkers
engine ``conflicts``, short form            3.5       with the checkers; 2.2 without
top ``dr4``, short form                     7.9       with the checkers
``make bench-classes``                      188       both benches built with the checkers
engine ``conflicts``, full set              9.3       with the checkers
top ``dr4``, full set                       33.9      with the checkers
engine bench, all twelve runs, short form   15.1      without the checkers, as sign-off runs them
top bench, all twelve runs, short form      34.7      without the checkers; ``dr4`` 7.4 of it
==========================================  ========  ===========================================

The last two rows ran release 1.1's design files with ``EXTRA_ARGS=+classes=short``,
which gives the runs of release 1.2's design files on release 1.1's RTL. The
short form adds about 0.9 s to the engine bench and 3.8 s to the top bench,
whose twelve runs then take 34.7 s of the 40 s that sign-off allows.

Not run
-------

Sign-off's own bench step was not run. Release 1.2's design files were run
once, after files had appeared in ``rtl/release_1_2``: the engine bench then
failed eight of its twelve runs on the existing cases' histograms and lost
cycles, which the model's release 1.1 outputs no longer describe.

No class case holds a ``lost.hex`` yet. The model's per-band bucket and history
stalls (``--engine-bench``) equal the stall counter's on the bands compared
here, but the bench counts at the ports, one cycle lower on most bands, while the
model ends every band seven cycles after its pixels and stalls. An exact comparison therefore needs that offset settled first. The
bench's comparison itself was seen to fail: a ``lost.hex`` written into
``class_noise_8_w248_h48`` from the measured counts passed, the same file with
band 3 raised by one failed (``3448 cycles lost in pass one, expected 3449``),
and the file with a line removed failed as a short file. The file was then
removed.
