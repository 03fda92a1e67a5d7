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
engine     27 of 30         18 of 20         release 1.0, clean build of 5336ffb (run s9)
top        26 of 30         19 of 20         release 1.0, the same run (st11)
engine     29 of 30         19 of 20         release 1.0.1: lost-cycle, count and stall runs (e9)
top        28 of 30         19 of 20         release 1.0.1: beat times, cache holds (st13)
=========  ===============  ===============  ====================================

The draws come from the RTL, which did not change, so each survivor of
release 1.0 was drawn again in 1.0.1 and each verdict below compares the same
mutant. The top's figures are those of the clean ``make signoff`` of
``a235914`` (runs/signoff_1_0_1.rst) and of CI on the same commit; the
engine's are those of ``aa76f9f``, which added ``lost_second_w8``, run
``signoff run signoff/kwle_engine.toml --only
lock,design,bench,coverage,mutants,gatesim`` (run e9).

=========================================  ======  =================================================
release 1.0 survivor                       level   in release 1.0.1
=========================================  ======  =================================================
``take_high[4]`` bit 19 (stats, 283)       engine  caught by ``count`` (red entry 0x55 past 2^19)
``request[0]`` stuck at 1 (history, 126)   engine  caught by ``conflicts`` (lost cycles)
``asks[117]`` stuck at 1 (history, 198)    engine  caught by ``conflicts`` (``lost_second_w8``)
``d_valid`` in ``e_hashed`` (hash, 237)    engine  survives: argument and claims below
``l_hashed`` advance (hash, 100)           engine  survives in the engine's draw; the top's ``dr4``
                                                   catches it in a scratch copy (below)
``granted[7]`` (history, 226), engine 1    top     caught by ``dr4`` (beat times)
``!hold`` in the cache (36), engine 3      top     caught by ``dr3`` (cache case, hung)
fold bit (hash, 128), engine 5             top     survives: argument and claim below
pack reset term (pack, 88), engine 4       top     survives: argument and claims below
writer clear term (writer, 423)            top     survives: argument and claim below
=========================================  ======  =================================================

Engine bench: stalls, lost cycles and a wide count
--------------------------------------------------

The engine bench's ``conflicts`` run counts the cycles of pass one at the
ports, with beats at full rate and every word taken at once: one cycle a
pixel, one for each bucket or history bank conflict, and 278 cycles from
``cfg_start`` to ``done``. ``lost_none_w8`` must lose none in every band and
``lost_known_w8`` exactly its planted 60 and 120 (tb/README.rst and
tests/cases/README.rst give the rule and the cases). The 278 were measured on
the conflict-free case and hold where a band's last pixel leaves one token;
they are not derived stage by stage, and on a case whose last pixel closes a
copy the count differs by a cycle, so the top's two cycle cases were not
added to this run. In a scratch copy of the RTL, ``request[0]`` stuck at 1
lost 67 cycles in band 0 of ``lost_none_w8`` and ``granted[7]`` stuck at 0
lost 15.

``asks[117]`` is bank request 29, bank 1: way 2's second word in the lowest
group. Stuck at 1, it takes bank 1 whenever no higher request does, so
way 3's second-word request (30) loses bank 1 in those cycles. That usually
costs nothing, since the word is asked for again in the next cycle at a
higher priority; it costs a cycle only when something else holds bank 1 in
that next cycle. ``lost_second_w8`` plants 22 such events a band (21 in two
bands, where a random pair pushes an original out of the ways): way 3's run
ends one pixel before a two-pixel copy whose candidate's second word lies in
bank 1, and in the next cycle the pair write takes bank 1. The unmutated
engine loses no cycle there; in a scratch copy with ``asks[29][1]`` forced
to 1 the case lost 22, 44, 44, 44, 43 and 42 cycles in bands 0 to 5 and
``conflicts`` failed on band 0.

``count`` runs pass one of band 0 of ``count_w2048``, 1,249,280 pixels that
the bench computes from the generator's rule, and compares all six tables
with the model. The netlist's mutant named ``take_high[4]`` sits on the red
table's AND (the flattened array numbers its elements from the other end),
so the case holds red 0x55, an odd entry in a high half, in every filler
(612,313 counts) and breaks its run of forwarded counts in the band's last
32 rows so that the register file is read after the count passes 2^19.
Lencache entry 55 also passes 2^19 (572,387). In a scratch copy with bit 19
of the red table's high-half mask inverted, ``count`` fails on red word 42;
the run takes about 5 s.

``tb/kwle_engine_stall_checks.sv`` binds a checker into the input buffer,
hash, history, match and colour cache: in a cycle where the unit holds or
stalls, none of its stage registers may change. Each unit's checker was seen
to fail with ``!stall_q`` taken out of that unit's ``advance``, and the
cache's with ``!hold`` taken out of its own. Sign-off's design check fails a
bench that binds into the design, so these checkers, like
``tb/kwle_claims.sv``, run in ``make bench-checks`` (CI and ``make
signoff``) and not in sign-off's own bench, coverage or mutant runs.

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

Hash valid terms, reset and clear terms, and the top's stall and cache checks
-----------------------------------------------------------------------------

Seven survivors of earlier draws were read again. Two now fail a run at the
top's ports, and for the other five we give the reason that no port output
can change, together with the design property the reason rests on. Those
properties are assertions in ``tb/kwle_claims.sv``, bound into ``kwle_hash``,
``kwle_match``, ``kwle_pack`` and ``kwle_writer``. Sign-off's design check
fails a bench that binds into the design, so the file is not among the bench
files of the design file. ``tests/run_bench.sh`` adds it to both benches, and
sign-off's own bench and mutant runs do not check these properties.

``d_valid`` stuck at 1 in ``e_hashed``
   The data stage's ``d_hashed`` is written from ``c_valid`` on every advance,
   so it can differ from ``d_valid && d_hashed`` only between a reset or a
   ``pass_start``, which clear ``d_valid``, and the next advance. That advance
   also loads ``e_valid`` with 0, so the changed ``e_hashed`` belongs to an
   empty candidate stage. In the hash unit ``e_hashed`` is used only with
   ``e_valid``. In the match unit it sets the candidate flags, which travel
   with the pixel, and every use of them is gated by the stage's valid flag:
   the history's candidate reads and way streams by ``l_valid``, the runs by
   ``g_valid`` and the chooser and tokens by ``k_valid``. The design already
   leaves stale flags in empty stages after each ``pass_start``, and the
   mutant only adds more of them. ``candidate_flags_l`` and
   ``candidate_flags_g`` check that a stage holding a valid pixel holds the
   flags computed for a valid pixel.

``advance`` stuck at 0 as the condition of ``l_hashed``
   ``l_hashed`` stays 0, so a pixel whose bucket matches the write-back four
   stages ahead no longer takes it from the bypass. It reads the bank instead,
   the pending write-back then meets reads in its bank, and the engine stalls
   one cycle for each such write-back. The data stays right, but cycles are
   lost. ``cycle_bypass_w16_h96`` in ``dr4`` repeats four pixels whose pairs
   lie in four buckets of one bank, so from pixel 4 on every pixel takes the
   bypass of this stage and the banks are not read. Without the mutant no
   cycle is lost, and the beat-time check of ``dr4`` fails when one is.

Bucket-index fold bit inverted (``mixed[18]``)
   The bit is bit 7 of the bucket index, that is bit 5 of the bank row. Bank
   bits 1:0 and the tag do not change. The index is used only as a bank
   address, for the reads and write-backs of the same pixel, and in equality
   compares for the bypass. Inverting one of its bits therefore renames the
   rows, the same way at every access. At each ``pass_start`` all 256 rows of
   the four banks are written with zeros before any read or write-back, and an
   all-zero bank is the same under any renaming. ``bank_access_after_clear``
   checks that every bank access other than the clear comes after a clear of
   all 256 rows since the last reset or start.

Pack reset term stuck at 0 for ``place_valid``
   ``place_valid`` then takes ``take`` even in a reset or start cycle. Every
   register that it feeds (the ring, ``filled``, ``ended``, ``has_bits`` and
   ``pack_end``) has the reset or start term with priority, so a 1 does
   nothing in that cycle. It can outlive the reset only if the next cycle is
   out of reset, and then ``take`` would have had to be 1 in the last reset
   cycle. ``empty_at_start`` checks that the join stage is empty at every
   ``pass_start``, and ``reset_outlasts_take`` that a reset which finds a
   symbol in the join stage lasts another cycle. The engine's reset comes from
   a register of the top and one of the engine, and lasts at least 9 cycles
   (an abort's clear) or 16 (``rst_n``). ``reset_core`` now adds a core reset
   in the middle of pass two of ``photo_96x24`` with the write port open, and
   in that run engine 1 has a symbol in its join stage when the reset
   arrives, so the second check is not vacuous.

Writer clear term stuck at 0 for ``queue_count``
   ``clear`` is the one-cycle pulse of ``START1``. A queue's count then keeps
   ``queue_count + push - take``. Every queue is already empty and idle at
   that point: pass two ends only when the writer is idle, an abort flushes
   the queues, and a reset clears them. ``queue_empty_at_clear`` checks that
   at each ``clear`` every ``queue_count`` is 0 and nothing is pushed or taken.

``!hold`` stuck at 1 in the colour cache's ``advance`` (engine 3)
   The symbol queue raises ``hold`` when it holds more than four entries,
   which happens in pass two when the packer stalls because the write port is
   held. While the front holds with pixels in the input buffer, the cache
   under the mutant keeps advancing: its key stages fill with the key of the
   pixel in the hash unit's data stage, and it writes the pixel of the compare
   stage under those keys. ``cache_hits_w64_h48`` in ``dr3`` has sixty colours
   of distinct cache keys in random order, so most pixels are singles and most
   singles are cache hits, and ``dr3`` holds the write port for 300 to 1,500
   cycles at a time. The front of every engine holds with pixels waiting in
   pass two of this case.

``granted[7]`` stuck at 0 in ``stream_grant`` (engine 1)
   Request 7 is way 1's request for its next word. Without its grant, way 1's
   stream lacks the word and the engine stalls. ``cycle_ways_w56_h48`` in
   ``dr4`` repeats fourteen pixels with W = 56, so that all four ways run at
   distances 14 to 56 and the row above at 56, and their words lie in four
   different history banks. Every pair and the two after it use different
   bucket banks. No cycle is lost without the mutant, and ``dr4`` checks the
   beat times of pass one at the ports.

Beat times
~~~~~~~~~~

An engine that loses no cycle frees one input beat every 8 cycles. In pass
one of both cycle cases, ``dr4`` requires band 0's beats, from its seventh
on, to come exactly 8 cycles apart, since band 0 is first in the DMA's
rotation and waits for each credit. The other bands' beats must come at most
8 cycles apart. The last beat of the longest band must come
``8 * (beats - 6) - 12`` cycles after band 0's sixth. The offset of 12 cycles
was read from the stall-free runs of both cases and is not derived from the
ingress cycle by cycle. Another band's beats can wait behind band 0 in the
rotation for up to five cycles, so a few stalls in engines 1 to 5 early in a
band can pass unseen. A mutant that stalls repeatedly does not.

Scratch runs
~~~~~~~~~~~~

Each change was made by hand in a scratch copy of the RTL, only in the engine
that the draw names where it names one, and the top bench was run there with
``tests/run_bench.sh`` (12 runs).

==================================  ====================================================
change                              result
==================================  ====================================================
``granted[7]`` stuck, engine 1      ``dr4`` fails: a beat of band 3 comes 10 cycles after
                                    the one before
``!hold`` stuck, engine 3           with the ports alone, ``dr3`` ends on its watchdog
                                    in pass two of ``cache_hits_w64_h48``; with the
                                    engine's stall checkers bound, ``dr3`` and ``dr4``
                                    fail on the cache's check
``advance`` stuck for ``l_hashed``,  ``dr4`` fails: band 0's seventh beat comes 12 cycles
engine 4                            after its sixth, in ``cycle_bypass_w16_h96``
``d_valid`` stuck in ``e_hashed``    all runs pass, no claim fails
fold bit inverted, engine 5         all runs pass, no claim fails
pack reset term stuck, engine 4     all runs pass, no claim fails
writer clear term stuck             all runs pass, no claim fails
==================================  ====================================================

Each claim was also seen to fail on a bad input:

=========================  ================================================  =====================
assertion                  bad input                                         runs that fail
=========================  ================================================  =====================
bank_access_after_clear    bucket clear ends at row 254                      11 of 12
candidate_flags_l          match's ``l_cand_valid`` loaded on every clock    11 of 12
candidate_flags_g          match's ``g_cand_valid`` loaded on every clock    ``dr4`` (only run made)
empty_at_start             packer's ``take`` also set by ``pass_start``      12 of 12
reset_outlasts_take        packer's ``take`` also set by the reset           12 of 12
queue_empty_at_clear       writer cleared again when pass two's bands end    ``dr3`` (only run made)
=========================  ================================================  =====================

A writer whose flush leaves the queue counts alone passed all 12 runs, so in
these runs no queue holds a word when an abort flushes it, and the writer's
clear term is redundant there for that reason as much as for the flush.

Sign-off's mutant check
~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/kwle_top.toml --only lock,design,bench,mutants`` passed
all four steps: 28 of 30 caught in the draw over all modules and 19 of 20 in
control logic. ``granted[7]`` of engine 1 was caught by ``dr4`` and ``!hold``
of engine 3's cache by ``dr3`` (hung). The survivors are the fold bit of
engine 5, the pack reset term of engine 4 and the writer's clear term, the
three readings above.
