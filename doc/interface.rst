Kerman-WLE interface
====================

This is what is seen at the ports and registers of ``kwle_top`` and of the
hardened engine ``kwle_engine``. Together with the specification it is meant
to be complete enough to write a testbench from.

Release 1.2 keeps every port, register and timing of release 1.1. What changes
is what they carry for a given image: its engines leave some candidates out
(specification, "Comparators and runs"), so the bitstream, ``CODED_BITS``, the
band sizes and the stream's beat times can differ from release 1.1's, and a
testbench compares each release with its own expected outputs. This
description holds for releases 1.0.3, 1.1.1 and 1.2. Releases 1.0.3 and 1.1.1
keep the engine RTL of releases 1.0.2 and 1.1, so their bitstreams are release
1.1's.

Top ports
---------

=======================  =====  ======  =====================================================
port                     dir    clock   description
=======================  =====  ======  =====================================================
``clk``                  in             core clock, 943 ps
``rst_n``                in     async   core reset, active low
``pclk``                 in             APB clock, 5.0 ns, asynchronous to ``clk``
``presetn``              in     async   APB reset, active low
``s_axis_tvalid``        in     clk     AXI4-Stream subordinate, 256 bits
``s_axis_tready``        out    clk
``s_axis_tdata[255:0]``   in    clk     eight pixels, pixel 0 in bits 31:0
``s_axis_tdest[2:0]``    in     clk     band 0 to 5
``s_axis_tuser[0:0]``    in     clk     1 on a priming beat
``s_axis_tlast``         in     clk     last beat of the band's sub-stream
``m_axi_awvalid``        out    clk     AXI4 write-only manager, 128 bits, 40-bit address
``m_axi_awready``        in     clk
``m_axi_awaddr[39:0]``   out    clk     16-byte aligned
``m_axi_awlen[7:0]``     out    clk     0 to 3
``m_axi_awcache[3:0]``   out    clk     from ``AXI_ATTR``
``m_axi_awprot[2:0]``    out    clk     from ``AXI_ATTR``
``m_axi_awqos[3:0]``     out    clk     from ``AXI_ATTR``
``m_axi_wvalid``         out    clk
``m_axi_wready``         in     clk
``m_axi_wdata[127:0]``   out    clk
``m_axi_wlast``          out    clk
``m_axi_bvalid``         in     clk
``m_axi_bready``         out    clk     always 1 out of reset
``m_axi_bresp[1:0]``     in     clk     any value but OKAY sets ``ERR_BRESP``
``apb_psel``             in     pclk    APB4 completer, 12-bit address
``apb_penable``          in     pclk
``apb_pwrite``           in     pclk
``apb_paddr[11:0]``      in     pclk
``apb_pwdata[31:0]``     in     pclk
``apb_pstrb[3:0]``       in     pclk    strobes other than 4'hf refuse the write
``apb_pready``           out    pclk
``apb_prdata[31:0]``     out    pclk
``apb_pslverr``          out    pclk
``irq``                  out    pclk    level, high while an enabled interrupt is pending
``scan_en``              in     tester  shift enable
``scan_mode``            in     tester  test mode, bypasses the reset synchronizers
``scan_in[31:0]``        in     tester  chains 0 to 23 in the engines (4 each), 24 to 31 at the top
``scan_out[31:0]``       out    tester  chains 24 to 30 on ``clk``, chain 31 on ``pclk``
=======================  =====  ======  =====================================================

AXI4 signals left out take their defaults: a single ID of 0, burst type INCR,
size of 16 bytes and all write strobes set. ``s_axis_tkeep`` and
``s_axis_tstrb`` are not present, so every beat is full.

Stream rules
~~~~~~~~~~~~

A beat transfers when ``s_axis_tvalid`` and ``s_axis_tready`` are both 1.
``s_axis_tready`` is 0 while the core is in reset, between passes and while the
engine named by the beat at the head has no buffer space, so a beat for a busy
engine holds up the stream. The DMA should therefore rotate through the bands
one beat at a time.

================================================  =================================================
case                                              outcome
================================================  =================================================
``tdest`` of 6 or 7                               beat taken and dropped, ``ERR_STREAM`` set
beat for a band with no rows, or after that        beat taken and dropped, ``ERR_STREAM`` set
band's ``tlast``
``tlast`` missing                                 the pass does not end; software ends it with
                                                  ``CTRL.ABORT``
beat offered after every band's ``tlast`` of the   not taken; it is the next pass's first beat
pass has been taken
beat offered between passes                       not taken (``s_axis_tready`` = 0)
================================================  =================================================

Write port rules
~~~~~~~~~~~~~~~~

The address of a burst is issued only when all its data beats are held. Data
beats follow in address order; a burst's data may start before its address is
accepted. Bursts of different words may complete in any order, and the
memory image does not depend on that order because every word is written
exactly once. At most 8 bursts are outstanding.

Registers
---------

All registers are 32 bits at word addresses. Reads of unused addresses return
0 without an error, and writes to read-only registers are ignored without an
error. ``CTRL`` reads 0. Bits outside a register's fields read 0, and writes
to them are ignored. A write to an unused address, a write with ``pstrb`` other
than 4'hf, and a write that the table below refuses complete with
``apb_pslverr`` = 1 and change nothing. Every transfer takes one wait state
(``apb_pready`` is 1 in the second access cycle), except while ``presetn`` is
being synchronized, when ``apb_pready`` stays 0. After ``presetn``, a read of
``STATUS`` or of a result and a ``START1`` or ``START2`` also wait until the core's
first status message after the reset has arrived (a few cycles), so that
``STATUS`` and a start are judged on the core's state, not on reset values.

=======  ===============  ====  ==========  ===========================================================
offset   name             type  reset       fields
=======  ===============  ====  ==========  ===========================================================
0x000    ``ID``           RO    0x4B574C45  block identifier
0x004    ``CTRL``         WO    0           bit 0 ``START1``, bit 1 ``START2``, bit 2 ``ABORT``
0x008    ``STATUS``       RO    see below   bit 0 ``BUSY``, 1 ``PASS1_DONE``, 2 ``DONE``, 3 ``IDLE``,
                                            4 ``CORE_RESET``, 8 ``ERR_STREAM``, 9 ``ERR_BRESP``
0x00C    ``IRQ_STATUS``   W1C   0           bit 0 pass one done, 1 pass two done, 2 error
0x010    ``IRQ_ENABLE``   RW    0           same bits as ``IRQ_STATUS``
0x014    ``WIDTH``        RW    8           bits 11:0, W (8 to 2048, a multiple of 8)
0x018    ``HEIGHT``       RW    1           bits 14:0, H (1 to 16,384)
0x01C    ``OUT_ADDR_LO``  RW    0           bits 31:4 of the output address; bits 3:0 read 0
0x020    ``OUT_ADDR_HI``  RW    0           bits 7:0, address bits 39:32
0x024    ``LEAD_BITS``    RW    0           bits 6:0, lead-in length in bits (0 to 127)
0x028    ``LEAD_DATA0``   RW    0           lead-in stream bits 31:0
0x02C    ``LEAD_DATA1``   RW    0           lead-in stream bits 63:32
0x030    ``LEAD_DATA2``   RW    0           lead-in stream bits 95:64
0x034    ``LEAD_DATA3``   RW    0           lead-in stream bits 127:96
0x038    ``AXI_ATTR``     RW    0x00000002  bits 3:0 ``awcache``, 6:4 ``awprot``, 11:8 ``awqos``
0x03C    ``CODED_BITS``   RO    0           stream length in bits from ``OUT_ADDR``, after pass one
0x040    ``HEADER_BITS``  RO    0           header length in bits, lead-in excluded
0x044    ``BAND_BITS0``   RO    0           band 0 size in bits; bands 1 to 5 follow at 0x048 to 0x058
0x05C    ``PASS_CYCLES``  RO    0           core cycles from the first to the last beat taken in the last
                                            pass, both counted, dropped beats included
=======  ===============  ====  ==========  ===========================================================

Lead-in bits above ``LEAD_BITS`` are ignored. ``STATUS`` reads 0x8 (``IDLE``)
after both resets, or 0x10 while the core is in reset.

Commands
~~~~~~~~

==================================  =======================================================================
write                               outcome
==================================  =======================================================================
``START1`` while idle               clears ``PASS1_DONE``, ``DONE`` and the error bits, captures the
                                    configuration and starts pass one; ``BUSY`` = 1
``START2`` with ``PASS1_DONE`` = 1  captures ``LEAD_DATA0`` to ``3`` and starts pass two; ``BUSY`` = 1,
                                    ``PASS1_DONE`` = 0
``START1`` or ``START2`` otherwise  refused with ``apb_pslverr``
(busy, core in reset, or
``START2`` without pass one)
``ABORT``                           the stream stops being taken, engines are cleared, open bursts and
                                    their responses complete, then ``BUSY`` = 0 and ``IDLE`` = 1; no
                                    interrupt. During the code build it takes effect when the build
                                    ends. Ignored while idle; refused with ``apb_pslverr`` while the
                                    core is in reset
two command bits in one write, or   refused with ``apb_pslverr``
``START1`` or ``START2`` while the
previous command is still crossing
to the core
``ABORT`` while a ``START1`` or     taken, and carried out after that command
``START2`` is still crossing
write to ``WIDTH`` .. ``AXI_ATTR``  refused with ``apb_pslverr``; the configuration is stable while busy
while ``BUSY`` = 1
==================================  =======================================================================

The configuration registers are read by the core only when a start command
arrives, so a later write never reaches a running pass. ``START1`` takes all
of them; ``START2`` takes only ``LEAD_DATA0`` to ``3``, which software rewrites
between the passes once it knows the VP8L chunk size.

``IDLE`` is 1 when the core is out of reset, not busy, and no burst or write
response is outstanding.

Interrupts
~~~~~~~~~~

``irq`` is ``|(IRQ_STATUS & IRQ_ENABLE)``, registered in the ``pclk`` domain.
Pass one done is set when the codes are built and the header's words are
written and acknowledged, together with ``PASS1_DONE``. Pass two done is set
when every word has been written and acknowledged, together with ``DONE``.
Error is set on every stream or response error, also when ``ERR_STREAM`` or
``ERR_BRESP`` is already 1. When a write-one-to-clear of a bit meets a new
event for that bit in the same ``pclk`` cycle, the event wins and the bit stays
set.

Results
~~~~~~~

``CODED_BITS``, ``HEADER_BITS`` and ``BAND_BITS0`` to ``5`` are valid from pass
one done until the next ``START1``, and ``rst_n`` alone clears them. Software writes the RIFF and VP8L headers
from them: the VP8L chunk ends ``ceil(CODED_BITS / 8)`` bytes after
``OUT_ADDR``, and RIFF adds one pad byte when the chunk's size is odd. The part
of the headers that lies in the lead-in is written to ``LEAD_DATA`` before
``START2``.

Status crossing
~~~~~~~~~~~~~~~

Commands cross from ``pclk`` to ``clk`` with a four-phase request and
acknowledge handshake. Status and results are copied from ``clk`` to ``pclk``
with a second handshake whenever they change, so a read returns a value that
was true in the core at most eight ``pclk`` cycles earlier. An APB write
and a core-side status update may meet in the same cycle: the status copy
never overwrites a configuration register, and the W1C rule above decides
``IRQ_STATUS``.

Resets
------

Both resets are asynchronous, active low and must stay asserted for at least
16 ``clk`` cycles and 4 ``pclk`` cycles.

=======================  ==================================================================================
reset                    outcome
=======================  ==================================================================================
``rst_n`` alone          every core register, the engines and the core side of both handshakes are cleared;
                         ``s_axis_tready``, ``m_axi_awvalid``, ``m_axi_wvalid`` and ``m_axi_bready`` are 0
                         from the third ``clk`` edge of the reset; ``STATUS`` shows ``CORE_RESET`` within 4 ``pclk`` cycles;
                         configuration registers keep their values; a command in flight is dropped and not
                         carried out after the reset ends; commands are refused until ``CORE_RESET`` is 0
``presetn`` alone        the register file, ``IRQ_STATUS``, ``IRQ_ENABLE`` and the ``pclk`` side of both
                         handshakes take their reset values; ``irq`` = 0; a running pass goes on with the
                         configuration it captured and its results are visible after the reset ends; the
                         core restarts its side of the status handshake, so that ``STATUS`` and the results
                         come from its first message after the reset (during a code build that message
                         carries the status alone, and the results read 0 until the build ends); an
                         interrupt event that falls while ``presetn`` is asserted is lost, and ``STATUS``
                         still shows it
both                     as if the block had been powered up
=======================  ==================================================================================

``rst_n`` must not be asserted while a burst is open unless the NoC port and
the read DMA are reset with it: the block cannot complete a burst that it has
started once its reset arrives, and the port across the die would take the
next burst's beats for the old one. To restart the block alone, software
writes ``ABORT``, waits for ``IDLE`` and then asserts ``rst_n``.

The first APB access after ``presetn`` rises may start in the next ``pclk``
cycle; it completes once the reset synchronizer has released (``apb_pready``
stays 0 until then). The first stream beat after ``rst_n`` rises is not taken
before a ``START1``.

Engine ports
------------

All engine ports are registered inside the engine, on ``clk``. The top drives
each engine's inputs from registers of its own slice in the spine.

========================  =====  ============================================================================
port                      dir    description
========================  =====  ============================================================================
``clk``                   in
``rst_n``                 in     synchronous reset, active low, at least 4 cycles; registered once, so
                                 the outputs are 0 from the reset's second clock edge
``cfg_width[11:0]``       in     W; stable from ``cfg_start`` to ``done``
``cfg_pass``              in     0 pass one (count), 1 pass two (code)
``cfg_bit_phase[6:0]``    in     pass two: the band's first bit within its first output word
``cfg_start``             in     one-cycle pulse: clear the pass state and begin a pass
``pix_valid``             in     one beat
``pix_data[255:0]``       in     eight pixels, pixel 0 in bits 31:0
``pix_prime``             in     beat of a priming row
``pix_last``              in     last beat of the sub-stream
``pix_credit``            out    one-cycle pulse for each freed beat; the top starts a pass with 4 credits
``tbl_req``               in     table access, only while the engine is idle
``tbl_write``             in     1 write, 0 read
``tbl_addr[9:0]``         in     bits 9:7 table (0 green, 1 red, 2 blue, 3 alpha, 4 lencache, 5 dist),
                                 bits 6:0 word
``tbl_wdata[63:0]``       in
``tbl_rvalid``            out    read data valid, exactly 3 cycles after the read's ``tbl_req``
``tbl_rdata[63:0]``       out
``bits_valid``            out    one 128-bit output word
``bits_data[127:0]``      out
``bits_first``            out    the band's first word
``bits_last``             out    the band's last word
``bits_credit``           in     one-cycle pulse for each word taken; the engine starts a pass with 4 credits
``done``                  out    1 from the end of a pass until the next ``cfg_start``
``scan_en``               in
``scan_in[3:0]``          in
``scan_out[3:0]``         out
========================  =====  ============================================================================

``tbl_req`` may be given every cycle, reads and writes mixed. A read of a word
returns the last write to it before the read. The top accesses tables only
while ``done`` is 1 and before the next ``cfg_start``.

The engine clears its buckets, colour cache valid bits and match state at
``cfg_start``. The clear of the bucket banks takes 256 cycles, during which
beats are buffered but not taken from the buffer. ``done`` rises once the
last symbol of the sub-stream has been counted (pass one) or its last word
has been sent (pass two). A band of size 0 sends no words in pass two. In pass
one the engine sends no words.

Resources that requests share
-----------------------------

=================================================  =============================================================
requests that meet                                 outcome
=================================================  =============================================================
bucket read and a write-back on one bank           the read wins unless the write-back is in its last allowed
                                                   cycle; then the write-back completes, the engine stalls one
                                                   cycle and the read follows
bucket read of a bucket with a write-back          the read takes the newest in-flight value from the bypass
in flight
history write and a prefetch on one bank           the write wins; the prefetch goes in the next free cycle
two history reads on one bank                      a stream missing its current word first, then one missing its
                                                   next word, then the first word of a way's new candidate, then
                                                   other prefetches; ties to the lower slot. Requests for one
                                                   word share a read
two histogram updates of one word                  both count; the second takes the first's result by bypass
colour cache write and read of one entry in        the read sees the earlier pixel's write
successive pixels
a word shared by several segments                  written once, after its last part arrives
an APB write and a core status update              see Status crossing
a reset during a clock-crossing handshake          see Resets: the command is dropped
a start while busy                                 refused
a bad ``tdest`` or a missing ``tlast``             see Stream rules
=================================================  =============================================================
