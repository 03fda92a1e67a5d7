Release 1.2's engine front: final schedule (run ea5)
====================================================

Release 1.2's RTL now carries the schedule chosen in "Engine front
mechanisms for release 1.2" (set F with one early word). Run ea5 writes the
schedule's expected cycles again, holds the RTL's stalls to the model band by
band, times both benches, arms the units' assertions in the engine bench and
runs sign-off's function checks on both levels. No RTL was changed.

.. contents::
   :local:

Schedule
--------

The model's named schedule ``1.2`` is
``early=1+far=2+order=USTDCEPA+skip=64+widen=5/4+narrow=12``. The engine's
parameters in ``rtl/release_1_2`` are set to it:

====================  =======  =========================================================
parameter             value    meaning
====================  =======  =========================================================
``BANK_FOLD``         1        no history fold
``BANK_FOLD_HIGH``    0        no second fold
``EARLY_WORDS``       1        one early first word for a new candidate
``FAR_CANDIDATES``    2        far candidates a pixel that need the history banks
``WIDEN_CANDIDATES``  4        the cap while the run six pixels back is 5 to 11
``WIDEN_RUN``         5        shortest run that widens the cap
``NARROW_RUN``        12       shortest run that narrows it again
``SKIP_RUN``          64       run at which the chooser skips the candidates
====================  =======  =========================================================

The history banks grant requests in the order USTDCEPA. The schedule
changes cycles only, not tokens, against the previous ``1.2`` (set E).

Expected outputs
----------------

``make cases`` rebuilt the model and wrote the expected outputs of both
releases again. Its check against the committed files failed, as it must
until they are committed, on 39 files, all of them ``lost.hex`` in
``tests/cases_1_2``: the three lost-cycle cases, the two cycle cases, the
colour cache case and 33 content-class cases. No token, memory, register,
histogram or code file of either release changed, and nothing in
``tests/cases`` changed.

The class set's short form was then cut from five classes to three (see
below), which removes ``class_noise_4_w248_h48`` and
``class_period_24_w248_h48`` from both releases and from
``class_list.txt``. A second ``make cases`` left the 37 remaining
``lost.hex`` files, the two removed case folders and the list as the only
differences.

Exactness
---------

The engine bench was built from release 1.2's design file with the stall
counter (``tb/kwle_engine_stall_counts.sv``) bound, and ``conflicts`` was run
with the short, the full and an extra form of the class set. The extra form
runs 102 of the other cases (DR-1, DR-3, DR-4, DR-5, the random and screen
cases, the lost-cycle and cycle cases) as class cases. It is not committed.
Its list and the model's stalls for those cases were written in a scratch
tree with ``kwle_model --engine-bench --schedule 1.2``. Each band's bucket
and history stalls of pass one were compared with the model's
``--schedule 1.2 --engine-bench`` counts for the band alone.

=========  =====  =============  ================  ================  ===================
form       cases  bands equal    bucket stalls     history stalls    bands with a stall
=========  =====  =============  ================  ================  ===================
short      11     66 of 66       1,280             30,284            42
full       38     228 of 228     6,000             98,465            149
extra      102    534 of 534     4,982             8,722             256
all        139    756 of 756     11,026            136,861           423
=========  =====  =============  ================  ================  ===================

Both cycle cases of the top (``cycle_ways_w56_h48`` and
``cycle_bypass_w16_h96``) now stall in no band, against 25 to 148 and 1 to 6
cycles a band under set E, so the top bench holds release 1.2's pass one to
the beat times again.

The short and full forms hold the six lost-cycle, cycle and cache cases, and
so does the extra form. A band run in several forms is counted once in the
last row. The short row is that of the five-class form, before the cut. Every run
passed, so every band's tables, and in the other runs every output word,
were bit-exact. With the full form the worst class band lost 0.3016 cycles a
pixel at the ports (6-colour noise), 0.2499 among the periodic classes
(period 8).

Benches
-------

``tests/run_bench.sh engine`` and ``top`` with release 1.2's design files
passed 12 of 12 runs each, with the default checkers and without them, on the
16-cycle reset below. Times are the sum of the twelve runs without checkers.
Other jobs shared the machine, and the same binary varied by up to 3 s
between repeats.

=======  =====================  ==========================================
bench    short form             run time (twelve runs)
=======  =====================  ==========================================
engine   five classes           23.5 s
engine   three classes          18.1 s
top      five classes           37.9 s, 39.6 s
top      three classes          40.4 s (``dr1`` 7.3 s against 4.2 s)
=======  =====================  ==========================================

The top was over 35 s, so the short form was cut to the two worst classes
of both benches, ``noise_8`` and ``noise_6``, and the worst periodic class,
``period_16`` (``SHORT_CLASSES`` in ``tests/gen_classes.py``). ``noise_4``
(0.268 lost cycles a pixel, 4.105 pixels a cycle) and ``period_24`` (0.248,
4.166) are dropped. Each short frame costs the top's ``dr4`` about 0.7 s, so
the cut saves about 1.3 s: ``dr4`` took 7.0 and 7.8 s before it and 6.3 s
after it. The top
stays near 38 s, which the class form cannot bring under 35 s. Most of it is
``dr5`` (9.3 to 11.5 s) and ``dr1`` (4.2 to 7.3 s). Sign-off's bench check
read 42 s for the top's runs on the shared machine and noted that over 40 s
slows gate simulation and mutants.

Assertions in the engine bench
------------------------------

The units arm their assertions once their registered ``rst_n`` has been low
for seven cycles. The engine bench held reset for 4 cycles, so none of them
ever ran in it. Each run now starts with a 16-cycle reset, and the two
resets inside a pass in the ``reset`` run keep their 4 cycles. Random
draws and checks are unchanged, since no draw is taken during a reset.

With the assertions live, the engine bench passed 12 of 12 runs on release
1.1's RTL and on release 1.2's, with the stall checkers and claims bound. In
a scratch copy of release 1.2's RTL whose far-candidate cap ignored the widen
flag (``kept < WIDEN_CANDIDATES`` in ``kwle_match``), every one of the twelve
runs failed at the ``far_cap`` assertion (``kwle_match.sv`` line 526). The
bench with the 4-cycle reset, on the same copy, passed four runs
(``dr3_long_copies``, ``dr5``, ``tables``, ``reset``) and failed the other
eight on tables or lost cycles, never on an assertion.

Sign-off function checks
------------------------

``signoff run ... --only lock,design,bench,mutants,coverage`` on both of
release 1.2's levels, one after the other, and ``--only coverage`` on
release 1.1's.

=============================  =======  ============  ============  ===============  ===============
configuration                  verdict  lines         branches      mutants, all     mutants, control
=============================  =======  ============  ============  ===============  ===============
``kwle_engine_1_2``            PARTIAL  100 % (1144)  100 % (389)   29 of 30         20 of 20
``kwle_top_1_2``               PARTIAL  99.04 %       97.81 %       27 of 30         19 of 20
``kwle_engine_1_1``            PARTIAL  100 % (1020)  100 % (347)   not run          not run
``kwle_top_1_1``               PARTIAL  98.99 %       97.73 %       not run          not run
=============================  =======  ============  ============  ===============  ===============

Every check that ran passed. PARTIAL is the verdict of a run with
``--only``. The worst-band figures of the short form were
``bench_max_lost_worst`` 0.3024 (6-colour noise; the goal is at most 0.40)
on the engine, and ``bench_class_worst_pass1`` 4.000 pixels a cycle (8-colour
noise) on the top, which meets the goal of at least 4.0 with no margin.

Engine mutants: 12 of the 30 drawn over all modules and 10 of the 20 in control
logic fell in the changed units (``kwle_history`` 12, ``kwle_match`` 8,
``kwle_engine`` 2), and all were caught. The one survivor is
``d_valid`` stuck at 1 in ``d_valid && d_hashed`` (``kwle_hash``, line 247),
the survivor of release 1.0 read in "Mutants" (section "Hash valid terms,
reset and clear terms, and the top's stall and cache checks"): it changes
only a pixel that is not valid. One mutant was proved equivalent
(``clearing`` in ``kwle_stats``) and one set aside (a bank's chip enable).

The top's coverage of release 1.2 (2,876 of 2,904 lines, 1,159 of 1,185
branches) misses the same 28 lines and 26 branches as release 1.1's (2,752
of 2,780, 1,117 of 1,143), all in units that both releases share (code
builder, header, table, sequencer, registers, writer and reset
synchronizer). Every line and branch of ``rtl/release_1_2`` is covered at
both levels.

The top's draw left four survivors:

======  =====================================================  ==============================================
number  mutant                                                 reading
======  =====================================================  ==============================================
0       ``mixed[18]`` inverted in the bucket fold              the fold bit of release 1.0, in an unchanged
        (``kwle_hash``, line 132, engine 5)                    part of the unit; argument in "Mutants"
6       ``!rst_n || pass_start`` stuck at 0 for                release 1.0's pack reset term; argument and
        ``place_valid`` (``kwle_pack``, line 88, engine 4)     claims in "Mutants"
27      bit 0 of ``~cand_near`` stuck at 0 in ``e_fetch``      new, in a changed unit; open (below)
        (``kwle_match``, line 147, engine 5)
106     ``clear`` stuck at 0 in the writer's queue count       release 1.0's writer clear term; argument and
        (``kwle_writer``, line 423)                            claim in "Mutants"
======  =====================================================  ==============================================

Mutant 27 keeps way 0 from asking for its early first word. The way then
takes the word at the candidate-read stage, as a way without an early word
does, so tokens do not change and only stalls can. In a scratch copy with the
mutant, the engine bench fails ``conflicts`` on ``lost_known_w8`` (60 cycles
lost in band 0 against 30), and, with the assertions live, every run fails
at ``far_lowest_first`` (``kwle_match.sv`` line 535). Sign-off simulates
mutants without assertions, so only the lost-cycle count is left. The top
bench sees cycles only through the beat times of its two cycle cases, which
the new schedule runs without a stall, and the mutant adds none there: a
scratch top bench with the mutant (its two cap assertions taken out) passed
``dr4`` with the same last beats, 2,460 and 1,476 cycles after band 0's
sixth. No top test for it was written in this run. A bound on the last beat
of a stalling case would have to allow every band's stalls, and whether the
mutant shows through such a bound was not measured. The mutant stays a
survivor of the top's draw, and it is a weakness of the top bench.

What was not run
----------------

Gate simulation, equivalence and every layout check were not run, nor was
synthesis, so the schedule's area is not given here. The extra class form is
not committed and runs only in a scratch tree. The top's bench time was not
brought under 35 s, and mutant 27 has no top test.
