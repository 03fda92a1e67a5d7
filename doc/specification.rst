Kerman-WLE specification
========================

Kerman-WLE is the WebP lossless encoder of the phone media processor. It takes
an ARGB image that upstream logic has already transformed, codes it with LZ77
backward references, a 128-entry colour cache and canonical prefix codes, and
writes a WebP lossless (VP8L) bitstream to memory. Six identical engines each
code one row band of the image. The top level feeds them, merges their symbol
statistics, builds the prefix codes and the header, and writes the output.

The block is built on ASAP7 at 1.06 GHz (943 ps) and holds about 224,000
placed cells (six engines of about 28,200 and a top of about 54,600) and 94
SRAM macros. Ports and registers are given in the
interface description. The bitstream format is the one of
the WebP lossless bitstream specification (RFC 9649, section 3), which this
document cites as "the format".

.. contents::
   :local:
   :depth: 1

Levels
------

========  ===============  ==========================  ===========  ============
level     module           instances                   clocks       modes
========  ===============  ==========================  ===========  ============
engine    ``kwle_engine``  ``u_engine_0`` .. ``_5``    ``clk``      func, shift
top       ``kwle_top``                                 ``clk``,     func, shift
                                                       ``pclk``
========  ===============  ==========================  ===========  ============

The engine is hardened once and placed six times. Its parameter ``WAYS``
(bucket ways, 2 to 4) is set by its default value, 4, and never overridden at
the top.

Operation
---------

Software programs the image size, the output address and the lead-in bits,
then starts pass one. The read DMA streams the image to the block. Each
engine codes its band and counts the symbols it would emit. When every band
has ended, the top sums the six engines' counts, builds the five prefix codes,
writes the header to memory except for word 0, which waits for the lead-in,
loads the codes into every engine's histogram macros and computes each band's
exact size in bits. It then raises the pass-one interrupt and reports the
coded length, so that software can fill in the RIFF and VP8L sizes.

Software then writes the lead-in, starts pass two and the DMA streams the
image again. Each engine repeats exactly the decisions of pass one, looks each
symbol up in its code tables and packs the bits into 128-bit words aligned to
the output. Every band knows its bit offset, so the six engines write in
parallel. When the last word has been written and acknowledged the block
raises the done interrupt.

Pass two reproduces pass one because every piece of engine state (buckets,
history, colour cache valid bits, match state) is cleared at the start of each
pass, and because no decision depends on when a pixel arrives or when a stall
happens. The testbench compares the symbol counts of pass two with pass one.

Image, bands and the stream
---------------------------

The image is W pixels wide and H pixels high. W is a multiple of 8 from 8 to
2048, H is 1 to 16,384. A pixel is 32-bit ARGB: alpha in bits 31:24, red in
23:16, green in 15:8 and blue in 7:0.

Band ``b`` (0 to 5) holds rows ``floor(b*H/6)`` to ``floor((b+1)*H/6)-1`` and
is coded by engine ``b``. When H is 6 or more every band has at least one row.
A band with no rows (possible when H is below 6) gets no beats, is done at
once and has size 0.

Each non-empty band's sub-stream starts with ``P`` priming rows, the rows just
above the band, where ``P = min(ceil(2048/W), floor(b*H/6))``. Band 0 therefore
has no priming. Priming pixels fill the history, the buckets and the colour
cache, but produce no symbols. Because ``P*W >= 2048`` wherever the rows exist,
every distance that an engine may emit lies inside what its decoder has
already decoded.

The DMA sends each pass as six interleaved sub-streams on one AXI4-Stream. A
256-bit beat holds eight pixels of one row, pixel 0 in bits 31:0.
``s_axis_tdest`` names the band, ``s_axis_tuser`` is 1 on priming beats and
``s_axis_tlast`` marks the last beat of the band's sub-stream in the pass. The
DMA rotates through the bands one beat at a time and skips bands that have
ended, because a beat for an engine without buffer space holds up the whole
stream.

Example: W = 1440, H = 3200. Band 2 holds rows 1066 to 1599. ``ceil(2048/1440)``
is 2, so its sub-stream starts with rows 1064 and 1065 marked as priming,
360 beats, followed by 534 rows of 180 beats each.

Engine algorithm
----------------

This section defines the engine's output exactly. The reference model
(model/) implements it in C++, and the RTL must produce the same symbols in
the same order. Timing (stalls, buffer fill, prefetch) never changes the
result.

Positions
~~~~~~~~~

The pixels of one engine's sub-stream in one pass are numbered ``q[0]`` to
``q[N-1]`` in stream order, priming rows included. The position of a pixel is
its index ``i``. Band pixels are those with ``i >= B``, where ``B = P*W``.

Hash and buckets
~~~~~~~~~~~~~~~~

Every pixel ``i`` that has a successor in the sub-stream (``i < N-1``) hashes
the pair ``(q[i], q[i+1])``:

.. code-block:: text

   x      = q[i] XOR rotate_left(q[i+1], 7)          (32 bits)
   f      = x XOR (x >> 11) XOR (x >> 21)            (logical shifts)
   bucket = f[9:0]           bank = bucket[1:0]      row = bucket[9:2]
   tag    = f[13:10]

A bucket is one 64-bit word of its bank. It holds ``WAYS`` 16-bit entries,
entry ``k`` in bits ``16k+15:16k``, newest in entry 0. An entry is
``{tag[3:0], position[11:0]}``. All buckets are zero at the start of a pass.

For pixel ``i`` the bucket is read, giving entries ``e_0`` to ``e_{WAYS-1}``,
and written back as ``{tag(i), i[11:0]}, e_0, ..., e_{WAYS-2}``. Entries above
``WAYS`` stay zero. A cleared entry is an ordinary entry with tag 0 and
position 0, not an empty one. The last pixel of the sub-stream neither reads
nor writes a bucket, and none of its candidates is valid.

From release 1.2 on, a pixel inside a long copy leaves its bucket alone too.
Let ``R(i)`` be the longest run over all slots after pixel ``i``'s compare
(next section), and ``R(i) = 0`` for ``i < 0``. Pixel ``i`` neither reads nor
writes its bucket when ``R(i-6) >= 64``, and none of its candidates is valid.
The rule reads the run six pixels back because that is where the chooser stage
holds it when the pixel's bucket is addressed.

The candidate distance of entry ``k`` is
``d_k = (i[11:0] - e_k.position) mod 4096``. The candidate is valid when
``e_k.tag == tag(i)``, ``1 <= d_k <= 2048`` and ``d_k <= i``. The tag keeps
most false candidates from reading the history, so that the banks have room
for the reads of real matches.

A candidate with ``d_k > 8`` is far: its pixels come from the history banks,
while nearer ones come from the compare stage's window. From release 1.2 on, a
pixel keeps at most two valid far candidates, those of the lowest entries, and
drops its other valid far candidates. The cap is lifted, and every far
candidate kept, while ``5 <= R(i-6) < 12``: a copy of middle length is running,
where older candidates pay for their reads. Near candidates are never dropped.
Both rules read only the pixel sequence, so that pass two repeats pass one
whatever the stream's gaps and the write port's back-pressure. Releases 1.1
and earlier have neither this rule nor the bucket rule above; the reference
model gives their output with ``--schedule 1.1`` and release 1.2's with
``--schedule 1.2``.

Comparators and runs
~~~~~~~~~~~~~~~~~~~~

There are ``2 + WAYS`` comparator slots. Slot 0 has distance 1 (left), slot 1
distance W (row above), and slot ``2+k`` takes the candidates of bucket entry
``k``. Each slot keeps a run length ``r_s``, the number of consecutive pixels
up to the current one that equal the pixel ``d_s`` before them. Runs are
computed for every pixel, priming included, and are zero before pixel 0.

.. code-block:: text

   slot 0, 1:  enabled = (d_s <= i)
   slot 2+k:   if r_s(i-1) == 0:  d_s = d_k(i), enabled = candidate k valid
               else:              d_s unchanged,  enabled = 1
   match       = enabled AND q[i] == q[i - d_s]
   r_s(i)      = match ? min(r_s(i-1) + 1, 4096) : 0

A way slot thus takes a new distance only when its run has ended. The
``d_s <= i`` rule keeps a copy from reaching before the first pixel that the
decoder holds (design review DR-1).

Colour cache
~~~~~~~~~~~~

Every pixel, priming included, is looked up in and then written into the
shadow of the decoder's colour cache:

.. code-block:: text

   key(i) = ((0x1e35a7bd * q[i]) mod 2^32) >> 25      (7 bits)
   hit(i) = valid[key] AND cache[key] == q[i]
   then cache[key] = q[i], valid[key] = 1

Valid bits are cleared at the start of a pass, so an entry that the engine has
not seen written is never claimed as a hit. A pixel emitted on its own
("single") is a cache symbol with index ``key(i)`` on a hit, else a literal.

Chooser
~~~~~~~

The chooser walks the band pixels ``i = B .. N-1`` and keeps ``pend``, the
first band pixel not yet emitted, the slot and distance of the open copy, and
a flag ``deferred``. ``alive(i, n)`` is the set of slots with ``r_s(i) >= n``
and ``best(i, n)`` the lowest slot index in it. At each pixel, with
``n = i - pend``:

.. code-block:: text

   step(i):
     n = i - pend
     if n == 0:
        if alive(i,1) not empty:  open a copy at pend, slot = best(i,1), deferred = 0
        else:                     emit single(i); pend = i+1
     elif alive(i,n+1) not empty:                        -- the copy goes on
        slot = best(i,n+1)
        if n+1 == 4096:           emit copy(4096, d_slot); pend = i+1
     elif not deferred and alive(i,n) not empty:         -- lazy choice
        emit single(pend); pend = pend+1; deferred = 1; slot = best(i,n)
     else:                                                -- the copy ends
        emit copy(n, d_slot); pend = i
        step(i) again, now with n == 0
   after the last pixel: if pend <= N-1, emit copy(N - pend, d_slot)

``d_slot`` is the distance of the recorded slot at the pixel where it was
recorded. The lazy choice defers a copy by one pixel when a run that starts
one pixel later is still alive where the first one ends, and it happens at
most once for each copy. One pixel can end one copy and emit one single, so
the chooser emits at most two symbols a pixel.

Example: W = 8, band 0, pixels ``A A A A B B B B ...``. Pixel 0 is a literal
(no slot is enabled at position 0). At pixel 1 the left slot matches and a
copy opens at pend = 1. Pixels 2 and 3 continue it. At pixel 4 every run ends,
so copy(3, 1) is emitted and pixel 4 is stepped again with n = 0: nothing
matches, so it is a literal, or a cache hit if ``B`` was seen before.

Symbols
~~~~~~~

A single is a literal (green, red, blue and alpha symbols equal to the
channels) or a cache symbol (green symbol ``280 + key``). A copy of length
``len`` at distance ``d`` is a length prefix (green symbol ``256 + p``) with its
extra bits, then a distance prefix with its extra bits, where the distance is
first mapped to a plane code. The prefix of a value ``v >= 1`` is:

.. code-block:: text

   if v <= 4:  prefix = v-1, no extra bits
   else:       x = v-1, h = floor(log2 x), s = bit h-1 of x
               prefix = 2h + s, extra bits = h-1, extra value = x mod 2^(h-1)

The plane code of a distance ``d`` (1 to 2048) in an image of width W uses the
format's distance map of 120 neighbours. With ``y = floor(d/W)`` and
``x = d - y*W``:

.. code-block:: text

   if y < 8 and x <= 8:          code = inverse[y*16 + 8 - x] + 1
   elif y < 7 and x > W - 8:     code = inverse[(y+1)*16 + 8 + (W - x)] + 1
   else:                         code = d + 120

``inverse`` is the 128-entry inverse of the format's distance map, built so
that the decoder's mapping of ``code`` gives back ``d``. The table is
generated with the RTL package and the model header by
model/gen_tables.py, from the format's distance map typed in there once.
A length uses prefixes 0 to 23 and a plane code prefixes 0 to 39 (codes up to
2168).

Histograms
~~~~~~~~~~

Each engine has six histogram register files. A word holds two 32-bit
entries, entry ``e`` in word ``e >> 1``, half ``e & 1`` (half 0 in bits 31:0).

==========  ===================  ========================================
table       macro                entries
==========  ===================  ========================================
0 green     128x64               green literal 0..255
1 red       128x64               red literal 0..255
2 blue      128x64               blue literal 0..255
3 alpha     128x64               alpha literal 0..255
4 lencache  128x64               length prefix 0..23 as 0..23, cache
                                 index 0..127 as 24..151
5 dist      64x64                distance prefix 0..39
==========  ===================  ========================================

In pass one every symbol adds one to its entry. A literal updates four tables,
a cache symbol one and a copy two. In pass two the top has replaced each entry
with a code entry: bits 3:0 the code length (0 to 15) and bits 18:4 the
canonical code bit-reversed, so that its first bit is bit 4. Other bits are 0.

Packing in pass two
~~~~~~~~~~~~~~~~~~~

Bits go into the output stream least significant bit first: stream bit ``k`` is
bit ``k mod 8`` of byte ``k / 8`` from ``OUT_ADDR``, and 128-bit output word
``j`` holds stream bits ``128j`` to ``128j+127``, bit ``128j+t`` in data bit
``t``. For each symbol the engine appends, in this order:

* literal: green code, red code, blue code, alpha code;
* cache symbol: green code;
* copy: length prefix code, length extra bits, distance prefix code, distance
  extra bits.

A code of length 0 adds no bits. Extra bits are appended as a binary value,
low bit first. An engine starts at its band's bit offset. Bits of its first
and last words that belong to other segments are zero.

Prefix codes and the header
---------------------------

Code lengths
~~~~~~~~~~~~

The top builds a length-limited code for each of the five alphabets (green
with 408 symbols, red, blue and alpha with 256, distance with 40) from the
summed counts ``c[s]``, with the longest code ``M = 15``. The same procedure,
with ``M = 7``, builds the code-length code.

.. code-block:: text

   nz = number of s with c[s] > 0,  T = sum of c[s]
   if nz <= 1: single-symbol code (below)
   L0[s] = smallest L >= 1 with c[s] * 2^L >= T, at most M   (for c[s] > 0)
   n[L]  = number of symbols with L0 == L;  K = sum n[L] * 2^(M-L)
   reduce: while K > 2^M:
             for L = M-1 down to 1, while K > 2^M:
               m = min(n[L], ceil((K - 2^M) / 2^(M-1-L)))
               n[L] -= m; n[L+1] += m; K -= m * 2^(M-1-L)
   fill:   for L = M down to 2:
               m = min(n[L], floor((2^M - K) / 2^(M-L)))
               n[L] -= m; n[L-1] += m; K += m * 2^(M-L)
   assign: rank the used symbols by (L0, symbol index); the first n[1]
           get length 1, the next n[2] length 2, and so on.

After the fill ``K`` is exactly ``2^M``, so every normal code is complete, as a
decoder requires. Unused symbols get length 0. Codes are canonical: shorter
codes first and, within a length, in symbol order.

Example: counts 1000 and 1 give initial lengths 1 and 10. The fill moves the
second symbol up one level at a time, from 10 to 1, and both codes end at
length 1.

An alphabet with one used symbol, or none, gets length 0 for all symbols and
is written as a one-symbol simple code (its symbol, or 0 when none is used).
It costs no bits in the data, as a decoder reads it.

Header
~~~~~~

The stream from ``OUT_ADDR`` is: the lead-in (``LEAD_BITS`` bits from the
``LEAD_DATA`` registers, whose length is fixed at the start of pass one and
whose contents are taken at the start of pass two, because they hold the VP8L
chunk size), the colour cache field (bit 1, then the value 7 in 4
bits), the meta prefix field (bit 0), the five prefix codes in the order green,
red, blue, alpha, distance, and then the bands' data, band 0 first. Values are
written low bit first.

A single-symbol code is written as bit 1 (simple), bit 0 (one symbol), then
bit 0 and the symbol in 1 bit when it is 0 or 1, else bit 1 and the symbol in
8 bits.

A normal code is written as bit 0, the value 15 in 4 bits (all 19 code-length
code lengths follow), the 19 code-length code lengths in 3 bits each in the
format's order (17, 18, 0, 1, 2, 3, 4, 5, 16, 6, 7, 8, 9, 10, 11, 12, 13, 14,
15), bit 0 (no maximum symbol), and then each symbol's code length as its
code-length codeword. The repeat codes 16 to 18 are never used. When only one
code-length value occurs, the code-length code is a single symbol: it is given
length 1, all others 0, and the lengths then take no bits, as a decoder reads
such a code.

Band sizes and offsets
~~~~~~~~~~~~~~~~~~~~~~

While the top loads the codes into an engine, it sums, over that engine's
pass-one counts, count times (code length plus the symbol's extra bits). The
extra bits of length and distance prefix ``p`` are 0 for ``p < 4`` and
``(p-2) >> 1`` otherwise (design review DR-3). Band 0 starts at
``LEAD_BITS + header bits`` and each next band where the previous one ends.
``CODED_BITS`` is where band 5 ends.

Output and the writer
---------------------

The output is a sequence of segments: the lead-in with the header, then the
six bands. A 128-bit word can hold parts of several segments. The header's
words are written after pass one, except word 0, which holds the lead-in and
is written in pass two. The top knows
every segment's start and length after pass one, so it knows how many parts
each word has. A word with one part is written as soon as that part arrives.
A word with several parts is collected by word address in a merge table and
written once, after its last part has arrived (design review DR-5). At most
six words are shared, one for each boundary between non-empty segments. Word 0
also waits in the merge table between the passes, and the lead-in completes it
at the start of pass two, before any band word arrives.

Writes are INCR bursts of 1 to 4 beats of consecutive words from one engine
or from the header, never crossing a 4 KB boundary. The writer issues a
burst's address only when all its beats are held, so an open burst always
completes.

Engine micro-architecture
-------------------------

The engine takes one pixel a cycle and loses one cycle on each bucket or
history bank conflict. Its units, in data-flow order:

=========  ==============================================================  ============================
unit       job                                                             memories
=========  ==============================================================  ============================
inbuf      four-beat input buffer, unpacks beats to pixels, returns a       flops
           credit for each freed beat
hash       pair hash, bucket read, write-back and bypass                    4 x fakeram_256x64
history    last 2,048 pixels, two a word, bank = word address bits 1:0,     4 x fakeram_256x64
           prefetch streams for the row above and each way
match      six comparators, runs, the chooser                                flops
cache      colour cache shadow and valid bits                               1 x fakeregfile_64x64
symbol     prefixes, plane codes, extra bits, symbol queue                  flops
stats      pass one: counts; pass two: code lookup; table port              5 x fakeregfile_128x64,
                                                                            1 x fakeregfile_64x64
pack       bit packer, 128-bit output words, burst hold                     flops
ctrl       pass sequencing, table clears, stall fan-out                     flops
=========  ==============================================================  ============================

Buckets
~~~~~~~

A bucket write-back lands at most four cycles after its read. It may use any
cycle in which its bank is not read, and it yields to reads until its last
allowed cycle. A later pixel that hashes to a bucket with a write-back still
in flight takes the bucket from the bypass, newest first, and does not read
the bank. Only when a read meets a write-back in its last allowed cycle is
there a conflict: the write-back wins and completes during the stall cycle and
the read goes one cycle later, so every stall lasts exactly one cycle
(design review DR-2).

History
~~~~~~~

Pixels are written to the banks only after they leave the compare stage, L
cycles after they arrive, and the newest L pixels are served from a flop
window. The banks then hold distances L+1 to 2047+L without a write overtaking
a read (design review DR-4). The row above and each way read a sequential
stream, one 64-bit word every two cycles, into a two-word prefetch register. A
bank conflict delays a prefetch and stalls the engine only when a prefetch
register runs empty. History writes and the oldest prefetch win a conflict and
are not held by the stall.

Word ``w`` (pixels ``2w`` and ``2w+1``) lies in bank ``w[1:0]``, row
``w[9:2]``, so streams whose distances differ by a multiple of eight pixels
read one bank in the same cycles. Each bank serves, in this order, the pair
write, streams short of their current word, streams short of their next word,
the words of candidates that a way takes, the words of other candidates,
prefetches and, last, the early word. The early word is the first word of the
lowest far candidate, asked for at the candidate stage, one cycle before the
stage that reads candidates' words otherwise, from registered candidates; no
read starts from the bucket banks' outputs. Release 1.1 served prefetches
before the words of candidates that no way takes, and had no early word.
Release 1.2 keeps the bank map: a fold of higher word bits
into the bank spread periods that are multiples of eight pixels, but it let
every prefetch register take any of the four banks and did not fit the
engine's outline (run mc3).

Stall
~~~~~

Conflicts are found one cycle ahead from registered addresses, so the stall is
a register output. It is replicated for each stage group and drives the clock
gate enables of the stages that hold. The accesses that win a conflict
complete in the stall cycle, so a conflict cannot repeat.

Throughput
~~~~~~~~~~

The block sustains 4.0 streamed pixels a cycle. Each engine needs 0.668 on
average, but the shared stream follows the slowest engine in each window, so
an engine may lose at most 0.40 cycles a pixel in its worst band. A
1440x3200 screenshot then takes about 2.2 ms at 1.06 GHz. The model measures
pixels a cycle and the worst band's lost cycles a pixel, and follows the
RTL's bucket and history schedule cycle for cycle (runs mc1 and ea5).

An engine that loses ``L`` cycles a pixel in a band takes ``1 + L`` cycles for
each of its pixels there, and while every engine's band is of that kind the
six engines sustain ``6 / (1 + L)`` pixels a cycle: 4.29 at the 0.40 allowed.

The content-class bench measures each class's worst band at the engine's
ports, with bucket and history stalls apart, and each class's frame at the
top in both passes (testbench description, "Content classes"; 32 classes at
1,016 x 24, one image a class). The model, which follows the RTL's schedule,
then gave the worst over 1,001 images of each N-colour noise class and 201
of each other class (runs csw1 to csw3). Worst bands in lost cycles a pixel,
and the slowest frame in pixels a cycle, both passes alike:

=========================================  ===================  ===================  ===================
class                                      release 1.1          release 1.2          release 1.2,
                                                                                     248 x 48 frames
=========================================  ===================  ===================  ===================
screenshot-like                            0.192                0.101                0.124
photo-like, opaque random                  0.060, 0.063         0.049, 0.051         0.058, 0.054
periodic, multiples of 8 pixels            0.73 to 0.75         0.25 to 0.26         0.25 to 0.26
periodic, other periods 3 to 22            up to 0.67           under 0.04           under 0.04
N-colour noise, N = 2 to 16                0.25 to 0.894        0.118 to 0.437       0.124 to 0.439
worst band, every class                    0.894 (10 colours)   0.437 (3 colours)    0.439 (3 colours)
slowest frame                              2.894 (9 colours)    3.790 (3 colours)    3.638 (3 colours)
=========================================  ===================  ===================  ===================

Both releases miss the budget. Release 1.1 misses it in every noise class
from three colours on and in the periods that are multiples of eight.
Release 1.2 misses the band bound only in three-colour noise (4 of 1,001
images, from bucket stalls) and the frame rate in noise of 3 to 5 colours (13
of 3,003 full frames). The short frames of 248 x 48, whose bands carry the
start-up of each engine over 1,984 pixels only, stream under 4.0 pixels a
cycle in every noise class from 3 to 16 colours (up to 369 of 1,001 images of
eight-colour noise). The bench's class cases, one image each, meet the
budget in release 1.2 (runs bc2 and s20), and the figures above are the
model's, not the RTL's; the top bench holds the RTL's pass-one span within 17
cycles below and 2 above the model's estimate.

Release 1.1 lost almost all of it to history stalls: way streams at
distances that differ by a multiple of eight pixels read one bank, and in
few-colour noise new candidates missed their one cycle for the first word.
Release 1.2 takes most of those stalls away by the candidate rules of
"Comparators and runs" and "Hash and buckets", one early first word and the
order of the history's requests; what is left over the budget in three-colour
noise is mostly bucket stalls. The block's workload, on the top bench,
gives 4.73 pixels a cycle against the 4.0 required (run st7), and its coded
size grows by 0.18% in release 1.2.

Top
---

``ingress`` registers the stream at the pins, decodes ``tdest``, sends beats to
engines that hold a credit and holds ``s_axis_tready`` low between passes and
while the core is in reset. ``sequencer`` starts the passes, computes the band
geometry, configures the engines and collects their done flags. ``codes``
merges the histograms into its four fakeram_256x64, builds the codes and the
header, loads the engines' tables and computes the band sizes, in at most
11,500 cycles. ``writer`` takes words from the engines round-robin, merges
shared words and issues the bursts. ``regs`` is the APB register file in the
``pclk`` domain, with a request and acknowledge handshake to the core domain.
``rst`` synchronizes each reset.

Clocks and resets
-----------------

==========  ==========  ============  ==========================================
clock       func        shift         use
==========  ==========  ============  ==========================================
``clk``     943 ps      10 ns         core, engines, AXI4-Stream, AXI4
``pclk``    5.0 ns      10 ns         APB and ``irq``, asynchronous to ``clk``
==========  ==========  ============  ==========================================

Each reset is asserted asynchronously into a two-stage synchronizer of its own
domain, whose output then passes two plain flops before it drives the
synchronous resets. Both edges of the internal reset are therefore timed
against the clock, and no flop sees the reset's assertion at an arbitrary
point in the period. All flops but the synchronizer's own use a synchronous
reset, because ASAP7's scan flops have no asynchronous reset. The core reset
reaches each engine as a registered signal. ``scan_mode`` bypasses the
synchronizers in test.

Each reset must stay asserted for at least 16 ``clk`` cycles and 4 ``pclk``
cycles. What a reset of one domain alone does, and what software must do
before it, is given in the interface description.

Scan
~~~~

Each engine has four scan chains of about 1,434 flops, and the top has seven
on ``clk`` of about 1,490 flops and one on ``pclk`` of 564: 32 chains. All
chains on ``clk``, the engines' and the top's, are balanced within 10%
(longest less shortest, over the longest), so that no chain lengthens the
shift much beyond the engines'. The ``pclk`` chain is shorter and stays out of
the balance. Scan flops are swapped in after the floorplan and stitched by
location after a first global placement. No chain ends on a synchronizer's
first stage.

Power and Vt
~~~~~~~~~~~~

Flops and clock gates are LVT. SLVT is kept to combinational cells and at most
28% of all cells, for the standby budget. The late kit update bans SLVT flops,
latches and clock gates and every AOI and OAI cell with a three-input AND or
OR group, so synthesis and every later optimization of the frozen design
leave those cells out.

Floorplan
---------

The die is about 3:2, with engines in two rows of three on a horizontal spine.
Engines 0 to 2 sit in the north row and 3 to 5 in the south row, west to east.
The north row is mirrored so that every engine's pins face the spine. Channels
between engines are at most 12 um. Stream and write ports are on the south
edge, APB and scan on the west. Their wires run north over the south-row
engines on M7 to register slices in the spine, since engines route only M1 to
M6.

Engine utilization is the standard-cell area (taps included, fill excluded)
over the core area less the macros, and is 53% at RTL freeze. With about
7,490 um2 of macros and an estimated 3,500 um2 of cells, an engine is about
14,100 um2 (about 130 x 108 um). The spine holds the top's upright 256x64
macros (42 um tall, with halos) and the buses that converge on it, about 770
wires at the busiest cut, so it is about 55 um tall, and the die is about
424 x 283 um. These figures are recomputed from the first synthesis with the
macros placed.

At RTL freeze the synthesized engine has 3,405 um2 of cells and 418 um2 more
once its flops become scan flops. The four facing pairs of 256x64 SRAMs need
at least 128.3 um of width; at 53% the engine's core is 134.1 x 111.8 um and
its die 135.16 x 112.86 um (15,254 um2). Three engines, two channels of
11.72 um and the edge margins give a die of 442.58 um, and two engine rows
with a spine of 56.43 um give 294.03 um: 130,133 um2 at 1.51:1. Routing the
first top showed that the spine's SRAMs must stand at its two ends, away from
the east-west buses at its centre.

Inside an engine the eight 256x64 macros stand upright in four facing pairs,
so that two macros' pins (left edge, M4) share one channel. The history pairs
stand next to the comparators and the bucket pairs beyond them, away from the
spine edge. The register files sit near the spine edge next to ``stats`` and
``pack``. The spine holds the top's four 256x64 macros in two pairs at its ends, with
``codes`` beside them, ``ingress`` and ``writer`` at the centre and
per-engine slices opposite each engine.

The top routes signals up to M7 and keeps one third of the M7 tracks free for
the camera and display buses, as routing blockages in north-south corridors
over the whole die height, one in each gap between M7 strap pairs. Their
widths are set track by track so that exactly a third of the tracks is
blocked over every engine column and across the die. The M7 strap pairs
repeat every fourteenth of the engines' step, with a pair centred on each
engine's vertical centre line. Below M7 the spine's grid has M5 and M6 straps
every 2.7 um over the M1 and M2 rails. M8 and M9 carry the top's power mesh,
straps 2.0 um wide every 6.0 um on each layer; the M9 straps are the block's
supply pins. The static drop of 2.5% per rail is shared as 1.0% inside an
engine and 1.5% at the top, with 1.6, 1.1 and 0.7 mW for each 256x64, 128x64
and 64x64. No bump map is given: the SoC's bump array is modelled as 10 um
bumps on a 30 um chequerboard over the M9 straps, ``VDD`` and ``VSS``
alternating, and the top's share is counted with the mesh fed at those bumps
alone. The engine's share is counted from its M6 pins.

Budgets
-------

=============  ===============================================================
item           budget
=============  ===============================================================
cells          engine 28,200 placed (22,000 synthesized), top 54,600 placed
               (42,700 synthesized); first estimated at 25,000 and 16,000
macros         engine 15 (8 x 256x64, 5 x 128x64, 2 x 64x64), top 4 x 256x64
throughput     4.0 streamed pixels a cycle, at most 0.40 lost cycles a pixel
               in an engine's worst band
output rate    128 bits a cycle
SRAM read      218 ps clock to output plus 10% for a typical-only view: the
               output is registered or only compared
ports          stream 425 ps, write port 470 ps, APB 2.0 ns, from the mean
               clock arrival
=============  ===============================================================

The cell budgets were first an estimate, 25,000 placed cells an engine and
16,000 at the top. The layouts' breakdown by class and unit corrected them.
An engine synthesizes to 22,000 cells with four ways; its layout adds hold
buffers on the input ports' paths into the input buffer, on the macros'
inputs (50 ps of hold in their views) and on data paths (3,300 in all),
setup repair (1,850), port buffers (570), the clock tree and spares (450).
The top synthesizes to 42,700: the writer alone holds four 128-bit words
for each engine and the merge table (about 18,900 cells synthesized), and
the code builder 12,700. Its layout adds setup repair on the spine's buses
(7,600), hold buffers, mostly on the engines' words into the writer's
queues (1,500 in the layout frozen at the top's present grid; 2,700 in an
earlier one), logic rebuilt by repair (1,100), the clock tree, port buffers
and spares (1,000).
