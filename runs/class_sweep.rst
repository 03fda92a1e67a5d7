Content classes over many images (runs csw1 to csw3)
====================================================

Runs bc1 and bc2 measured each content class on one image, the case that
``tests/gen_classes.py`` writes. The class figures of the specification
(section "Throughput") come from those images, but a class is a recipe with
random colours, and other images of the same class do worse. Runs csw1 to
csw3 replay the model's schedule on many images of each class and keep the
worst band and the slowest frame, so that a listed figure can be the worst
seen over a stated number of images.

The figures are the model's estimate, not the RTL's measurement. The band
figure is the model's bucket and history stalls of each band alone at full
rate (``--engine-bench``), which the RTL's engine bench equals at the ports or
reads one cycle lower (run ea5). The frame figure is the model's six-engine
stream estimate of pass one, streamed pixels over the cycles from the first
to the last beat. The top bench holds the RTL's pass-one span to 17 cycles
below the estimate to 2 above it, so a frame in the RTL may stream slightly
faster or slower than its estimate. At 2 cycles above, the slowest frames
below lose at most 0.003 pixels a cycle. The model's pass two repeats pass
one's decisions and stalls, so its pass-two figures equal pass one's, and the
tables give one figure for both passes.

What was run
------------

From the checkout at ``0d450d0`` (model and generators as committed), with
the model built into ``/var/cache/kwle/sweep/model``:

.. code-block:: text

   make -C model BUILD_DIR=/var/cache/kwle/sweep/model
   M=/var/cache/kwle/sweep/model/kwle_model
   # csw1: release 1.1, full frames
   python3 tests/class_sweep.py --model $M --schedule 1.1 --size 1016x24 --classes noise --count 1000
   python3 tests/class_sweep.py --model $M --schedule 1.1 --size 1016x24 --classes other --count 200
   # csw2: release 1.2, short frames
   python3 tests/class_sweep.py --model $M --schedule 1.2 --size 248x48 --classes noise --count 1000
   python3 tests/class_sweep.py --model $M --schedule 1.2 --size 248x48 --classes other --count 200
   # csw3: release 1.2, full frames
   python3 tests/class_sweep.py --model $M --schedule 1.2 --size 1016x24 --classes noise --count 1000
   python3 tests/class_sweep.py --model $M --schedule 1.2 --size 1016x24 --classes other --count 200

Each command also took ``--scratch`` and ``--out`` folders under
``/var/cache/kwle/sweep``. The noise group is N-colour noise for every N from
2 to 16, and the other group is the remaining 26 classes of the class set
(screenshot-like, photo-like, opaque random, periods 3 to 22, 24, 32 and 64).
Each class gets its ``--count`` random images plus the class case itself, which
reproduces the earlier runs: 1.1's 8-colour noise gives 0.8653 and 2.941 as in
bc1, and 1.2's 6-colour noise 0.3017 and 4.167 against bc2's 0.3016 and 4.168.
Seed ``n`` of a class is ``random.Random("sweep_CLASS_wW_hH_n")`` passed to the
class's image function, and ``--write CLASS SEED PATH`` writes that image
again for the model or a bench.

The script runs the model twice on each image with four processes. It stops
with exit status 1 on a model error, a missing model binary, an unparsed
report line, a missing report line, a schedule or band count other than the
one asked for, or a worst band or pixels a cycle that disagrees with the
model's own. It was seen to fail on a missing binary, on a wrapper that adds
one line to the model's report, and on a schedule name the model refuses:

.. code-block:: text

   class_sweep: no model binary at /var/cache/kwle/sweep/bad/no_model
   class_sweep: ... --schedule 1.1 --engine-bench: unparsed line: cycles band 6 extra
   class_sweep: ... --schedule 1.3 --engine-bench: exit 1: kwle_model: --schedule: item 1.3 has no value

Worst band
----------

Lost cycles a pixel of the worst band over every image of the class, with
the seed of that image:

=========  ======  ===============  ===============  =============
class      images  1.1, 1,016 x 24  1.2, 1,016 x 24  1.2, 248 x 48
=========  ======  ===============  ===============  =============
noise_2    1,001   0.2502 (738)     0.1178 (673)     0.1240 (514)
noise_3    1,001   0.6260 (422)     0.4365 (552)     0.4390 (441)
noise_4    1,001   0.7246 (759)     0.3756 (220)     0.3809 (282)
noise_5    1,001   0.8012 (151)     0.3749 (256)     0.3691 (195)
noise_6    1,001   0.8439 (41)      0.3601 (840)     0.3591 (390)
noise_7    1,001   0.8740 (671)     0.3406 (20)      0.3863 (947)
noise_8    1,001   0.8857 (676)     0.3525 (225)     0.3382 (469)
noise_9    1,001   0.8907 (104)     0.3376 (272)     0.3731 (234)
noise_10   1,001   0.8936 (657)     0.3452 (95)      0.3335 (820)
noise_11   1,001   0.8917 (533)     0.3299 (854)     0.3468 (615)
noise_12   1,001   0.8923 (4)       0.3327 (663)     0.3200 (963)
noise_13   1,001   0.8847 (223)     0.3206 (811)     0.3167 (139)
noise_14   1,001   0.8782 (85)      0.3233 (949)     0.3174 (372)
noise_15   1,001   0.8466 (886)     0.3206 (958)     0.3119 (229)
noise_16   1,001   0.8221 (261)     0.3168 (905)     0.3053 (536)
screen     201     0.1922 (7)       0.1014 (121)     0.1238 (101)
photo      201     0.0602 (107)     0.0487 (187)     0.0575 (35)
random     201     0.0632 (138)     0.0514 (138)     0.0544 (168)
period_3   201     0.0002 (58)      0.0002 (58)      0.0005 (2)
period_4   201     0.0005 (10)      0.0005 (10)      0.0010 (18)
period_5   201     0.5996 (8)       0.0103 (8)       0.0353 (12)
period_6   201     0.6662 (76)      0.0118 (97)      0.0237 (73)
period_7   201     0.4283 (6)       0.0076 (6)       0.0156 (101)
period_8   201     0.7497 (159)     0.2586 (159)     0.2591 (172)
period_9   201     0.5553 (136)     0.0103 (136)     0.0126 (1)
period_10  201     0.3999 (132)     0.0074 (132)     0.0146 (20)
period_11  201     0.2728 (73)      0.0052 (120)     0.0106 (139)
period_12  201     0.4999 (23)      0.0089 (23)      0.0131 (54)
period_13  201     0.2307 (44)      0.0044 (67)      0.0151 (66)
period_14  201     0.2856 (5)       0.0057 (11)      0.0146 (138)
period_15  201     0.2666 (174)     0.0054 (174)     0.0136 (2)
period_16  201     0.7465 (97)      0.2515 (97)      0.2505 (122)
period_17  201     0.2351 (133)     0.0044 (133)     0.0126 (132)
period_18  201     0.2777 (44)      0.0057 (37)      0.0151 (18)
period_19  201     0.3684 (33)      0.0071 (33)      0.0091 (128)
period_20  201     0.3488 (40)      0.0044 (91)      0.0136 (122)
period_21  201     0.2383 (9)       0.0049 (9)       0.0121 (159)
period_22  201     0.2271 (40)      0.0049 (40)      0.0086 (58)
period_24  201     0.7444 (61)      0.2522 (146)     0.2500 (102)
period_32  201     0.7421 (141)     0.2500 (141)     0.2495 (56)
period_64  201     0.7320 (73)      0.2475 (189)     0.2462 (142)
=========  ======  ===============  ===============  =============

Slowest frame
-------------

Pixels a cycle of the slowest frame, pass one and pass two, with its seed:

=========  ======  ===============  ===============  =============
class      images  1.1, 1,016 x 24  1.2, 1,016 x 24  1.2, 248 x 48
=========  ======  ===============  ===============  =============
noise_2    1,001   4.348 (801)      4.838 (507)      4.621 (133)
noise_3    1,001   3.353 (422)      3.790 (422)      3.638 (441)
noise_4    1,001   3.173 (220)      3.954 (220)      3.772 (282)
noise_5    1,001   3.034 (234)      3.964 (256)      3.810 (195)
noise_6    1,001   2.974 (886)      4.009 (840)      3.838 (390)
noise_7    1,001   2.916 (671)      4.067 (20)       3.767 (947)
noise_8    1,001   2.911 (676)      4.028 (225)      3.893 (469)
noise_9    1,001   2.894 (104)      4.064 (896)      3.800 (234)
noise_10   1,001   2.897 (657)      4.047 (95)       3.908 (820)
noise_11   1,001   2.898 (684)      4.093 (854)      3.871 (615)
noise_12   1,001   2.899 (15)       4.085 (663)      3.945 (963)
noise_13   1,001   2.914 (223)      4.121 (653)      3.957 (139)
noise_14   1,001   2.921 (85)       4.116 (949)      3.949 (446)
noise_15   1,001   2.970 (378)      4.124 (598)      3.970 (229)
noise_16   1,001   3.013 (860)      4.129 (872)      3.989 (536)
screen     201     4.508 (172)      4.899 (8)        4.520 (159)
photo      201     5.099 (114)      5.150 (197)      4.897 (64)
random     201     5.091 (162)      5.157 (112)      4.899 (14)
period_3   201     5.396 (49)       5.396 (49)       5.132 (35)
period_4   201     5.395 (10)       5.395 (10)       5.131 (18)
period_5   201     3.420 (8)        5.366 (8)        5.053 (12)
period_6   201     3.287 (76)       5.363 (76)       5.078 (145)
period_7   201     3.820 (6)        5.374 (6)        5.097 (101)
period_8   201     3.134 (159)      4.333 (159)      4.143 (172)
period_9   201     3.515 (136)      5.366 (136)      5.104 (33)
period_10  201     3.896 (31)       5.374 (132)      5.097 (76)
period_11  201     4.274 (41)       5.382 (10)       5.109 (139)
period_12  201     3.642 (23)       5.368 (23)       5.103 (54)
period_13  201     4.415 (44)       5.384 (44)       5.099 (66)
period_14  201     4.232 (5)        5.380 (5)        5.100 (138)
period_15  201     4.293 (174)      5.380 (174)      5.103 (2)
period_16  201     3.140 (97)       4.347 (97)       4.156 (122)
period_17  201     4.400 (133)      5.383 (133)      5.104 (132)
period_18  201     4.257 (44)       5.380 (37)       5.101 (18)
period_19  201     3.983 (161)      5.373 (33)       5.112 (128)
period_20  201     4.040 (40)       5.383 (91)       5.102 (122)
period_21  201     4.389 (16)       5.382 (16)       5.105 (159)
period_22  201     4.427 (40)       5.382 (40)       5.115 (11)
period_24  201     3.143 (61)       4.346 (146)      4.157 (102)
period_32  201     3.147 (141)      4.350 (141)      4.158 (56)
period_64  201     3.166 (16)       4.358 (189)      4.169 (142)
=========  ======  ===============  ===============  =============

Images that miss the budget, as bands over 0.40 lost cycles a pixel and
frames under 4.0 pixels a cycle (classes with none are left out):

=========  ======  ===============  ===============  =============
class      images  1.1, 1,016 x 24  1.2, 1,016 x 24  1.2, 248 x 48
=========  ======  ===============  ===============  =============
noise_3    1,001   993 / 995        4 / 4            2 / 2
noise_4    1,001   1001 / 1001      0 / 8            0 / 24
noise_5    1,001   1001 / 1001      0 / 1            0 / 58
noise_6    1,001   1001 / 1001      0 / 0            0 / 161
noise_7    1,001   1001 / 1001      0 / 0            0 / 301
noise_8    1,001   1001 / 1001      0 / 0            0 / 369
noise_9    1,001   1001 / 1001      0 / 0            0 / 325
noise_10   1,001   1001 / 1001      0 / 0            0 / 324
noise_11   1,001   1001 / 1001      0 / 0            0 / 295
noise_12   1,001   1001 / 1001      0 / 0            0 / 234
noise_13   1,001   1001 / 1001      0 / 0            0 / 150
noise_14   1,001   1001 / 1001      0 / 0            0 / 89
noise_15   1,001   1001 / 1001      0 / 0            0 / 41
noise_16   1,001   1001 / 1001      0 / 0            0 / 10
period_5   201     16 / 16          0 / 0            0 / 0
period_6   201     4 / 4            0 / 0            0 / 0
period_7   201     12 / 12          0 / 0            0 / 0
period_8   201     188 / 188        0 / 0            0 / 0
period_9   201     1 / 1            0 / 0            0 / 0
period_10  201     0 / 4            0 / 0            0 / 0
period_12  201     1 / 1            0 / 0            0 / 0
period_16  201     201 / 201        0 / 0            0 / 0
period_19  201     0 / 2            0 / 0            0 / 0
period_24  201     200 / 200        0 / 0            0 / 0
period_32  201     198 / 193        0 / 0            0 / 0
period_64  201     193 / 192        0 / 0            0 / 0
=========  ======  ===============  ===============  =============

What it shows
-------------

On release 1.1's full frames the worst band is 0.8936 (10-colour noise, seed
657) and the slowest frame 2.894 pixels a cycle (9-colour noise, seed 104),
against the 0.865 and 2.94 that the one image of 8-colour noise gave. Noise
of 9 to 12 colours is slightly worse than 8. Over 1,001 images of 8-colour
noise the worst band is 0.8857, and no band of 0.904 was seen. The periodic
classes spread much more than one image suggests. With other colours,
periods 5, 6, 7 and 9 lose 0.43 to 0.67 cycles a pixel to bucket stalls, where
their cases lose at most 0.14, and periods 8, 16, 32 and 64 reach 0.73 to 0.75,
like period 24. The list of 1.1's misses therefore also holds periods 5, 6, 7,
9 and 12 on some images, and periods 10 and 19 on the frame alone.

On release 1.2's full frames every class of 6 colours up meets both budgets
on every image, the slowest at 4.009 (6-colour noise, seed 840). Noise of 3,
4 and 5 colours does not. Three-colour noise reaches 0.4365 (seed 552) and
streams 3.790 pixels a cycle (seed 422). Four of its 1,001 images miss the
band budget and four the frame budget. Four- and five-colour noise keep their bands under 0.40 but stream
down to 3.954 and 3.964. The periodic classes stay at or under 0.2586 (period
8, seed 159), the slowest at 4.333.

On release 1.2's short frames the slowest frame is 3.638 pixels a cycle
(3-colour noise, seed 441), and noise from 3 to 16 colours streams under 4.0
on some images, most often at 7 to 11 colours (about a third of them). The
short form's own classes give 3.893 (8-colour noise), 3.838 (6-colour noise)
and 4.156 (period 16), so the 4.00 listed for the short frames holds for
their cases only. The worst band is 0.4390 (3-colour noise, seed 441), and
two images of that class miss the band budget.

The worst bands of 3-colour noise in release 1.2 owe most of their loss to
bucket stalls (0.32 of 0.44 on the full frames, 0.31 of 0.44 on the short
ones), where release 1.1 loses mostly to the history. Seed 441 of the short
frames has the colours ``ff6153f6``, ``ff9f1f28`` and ``ffff864c`` and loses
0.28 to 0.31 cycles a pixel to bucket stalls in every band.

A listed class figure can therefore be the worst seen here with its number of
images. For release 1.2 that is 0.439 lost cycles a pixel and 3.790 (full
frames) or 3.638 (short frames) pixels a cycle, all from 3-colour noise and
all misses of the budget. Every class codes at most 24.1 bits a pixel, within
the 32 that the write port carries at 4.0 pixels a cycle, so pass two is
judged too.

Run times
---------

===========  =======  ======  ==========  ============
run          classes  images  wall (s)    CPU (s)
===========  =======  ======  ==========  ============
csw1 noise   15       15,015  801         3,161
csw1 other   26       5,226   160         631
csw2 noise   15       15,015  371         1,468
csw2 other   26       5,226   84          331
csw3 noise   15       15,015  721         2,819
csw3 other   26       5,226   118         469
===========  =======  ======  ==========  ============

CPU time is the workers' and the model's, user and system, at four
processes.

What was not run
----------------

The worst images were not run on the RTL's benches, so the figures above
carry the model's error and the span window. Pass two was not estimated on
its own. The RTL's pass two equalled pass one on every noise and periodic
class in bc1 and bc2, but read up to 0.05 pixels a cycle lower on the
photo-like and opaque random classes. Release 1.1's short frames were not
swept. The worst figures are the worst of 1,001 or 201 random images, not
bounds. Since the pair hash is linear, a palette can be chosen whose pairs
all fall into one bucket, and such palettes were not tried. The
specification's class table and the README still give the one-image figures.
