..
   ---------------------------------------------------------------------------
   interface.rst : ports, stream formats, registers and their rules
   ---------------------------------------------------------------------------

=========================================
Glenwood-TDEC interface specification
=========================================

1. Design
=========

The decoder pool ``tdec_pool`` takes descriptors and LLRs from the HARQ
combiner on two 64-bit AXI4-Stream inputs, decodes the code blocks on four
sub-decoder partitions ``u_subdecoder_0`` to ``u_subdecoder_3`` and delivers
each transport block, in order, on a 32-bit AXI4-Stream output to the MAC
interface. An APB slave gives access to a small register file.

The streams, the partitions and the register file run on the core clock
``clk`` (88 MHz, 11.36 ns). The APB slave runs on ``pclk`` (50 MHz), which is
asynchronous to ``clk``. Each domain has an active-low reset, ``rst_n``
and ``presetn``. Inputs are registered before use and outputs are
driven from registers, except for the clocks, the resets, ``scan_en``,
``test_mode`` and ``dec_tready`` (section 3.4).

This document states everything seen at the ports of ``tdec_pool`` and of
``tdec_subdecoder``. The algorithm, the units and the physical design are
described in the Glenwood-TDEC specification.

2. Top-level ports
==================

2.1 Port list
-------------

The table lists the ports of ``tdec_pool``. Directions are seen from the
block.

.. list-table::
   :header-rows: 1
   :widths: 24 7 7 12 50

   * - Port
     - Dir
     - Bits
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 11.36 ns in ``func`` and ``bist``, 40 ns in ``shift``
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 20 ns, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - async
     - APB reset, active low
   * - ``desc_tdata``
     - in
     - 64
     - ``clk``
     - descriptor beat (section 3.2)
   * - ``desc_tvalid``
     - in
     - 1
     - ``clk``
     - descriptor beat valid
   * - ``desc_tready``
     - out
     - 1
     - ``clk``
     - descriptor beat accepted when high with ``desc_tvalid``
   * - ``desc_tlast``
     - in
     - 1
     - ``clk``
     - last beat of a descriptor
   * - ``llr_tdata``
     - in
     - 64
     - ``clk``
     - LLR beat (section 3.1)
   * - ``llr_tvalid``
     - in
     - 1
     - ``clk``
     - LLR beat valid
   * - ``llr_tready``
     - out
     - 1
     - ``clk``
     - LLR beat accepted when high with ``llr_tvalid``
   * - ``llr_tlast``
     - in
     - 1
     - ``clk``
     - last beat of a code block
   * - ``dec_tdata``
     - out
     - 32
     - ``clk``
     - decoded bits (section 3.3)
   * - ``dec_tvalid``
     - out
     - 1
     - ``clk``
     - output beat valid
   * - ``dec_tready``
     - in
     - 1
     - ``clk``
     - output beat taken when high with ``dec_tvalid``
   * - ``dec_tlast``
     - out
     - 1
     - ``clk``
     - last beat of a transport block
   * - ``dec_tuser``
     - out
     - 9
     - ``clk``
     - transport-block start, code-block end, iterations and CRC results
   * - ``apb_psel``
     - in
     - 1
     - ``pclk``
     - APB select
   * - ``apb_penable``
     - in
     - 1
     - ``pclk``
     - APB enable
   * - ``apb_pwrite``
     - in
     - 1
     - ``pclk``
     - APB write
   * - ``apb_paddr``
     - in
     - 12
     - ``pclk``
     - byte address, bits [1:0] must be 0
   * - ``apb_pwdata``
     - in
     - 32
     - ``pclk``
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - ``pclk``
     - read data
   * - ``apb_pready``
     - out
     - 1
     - ``pclk``
     - transfer complete
   * - ``apb_pslverr``
     - out
     - 1
     - ``pclk``
     - transfer failed, valid with ``apb_pready``
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, unregistered
   * - ``test_mode``
     - in
     - 1
     -
     - test mode, unregistered
   * - ``scan_in``
     - in
     - 24
     - ``clk``
     - scan chain inputs
   * - ``scan_out``
     - out
     - 24
     - ``clk``
     - scan chain outputs

2.2 Edges and budgets
---------------------

The stream and APB ports follow the data flow across the die. The table
gives each interface's edge and its external delay. The delays are counted
from the mean clock arrival at the block's registers, because the HARQ
combiner and the MAC interface balance their clock trees to this block's
insertion delay. Each input is driven by ``sg13g2_buf_2``.

.. list-table::
   :header-rows: 1
   :widths: 26 10 10 18 18 18

   * - Interface
     - Edge
     - Clock
     - Input delay (ns)
     - Output delay (ns)
     - Output load (fF)
   * - ``desc_*``, ``llr_*``
     - west
     - ``clk``
     - 4.0
     - 4.0
     - 10
   * - ``dec_*``
     - east
     - ``clk``
     - 5.7
     - 5.7
     - 20
   * - ``apb_*``
     - south
     - ``pclk``
     - 9.0
     - 9.0
     - 10
   * - ``scan_in``, ``scan_out`` (``shift`` only)
     - south
     - ``clk``
     - 12.0
     - 12.0
     - 10
   * - ``clk``, ``pclk``, ``rst_n``, ``presetn``, ``scan_en``,
       ``test_mode``
     - south
     -
     -
     -
     -

The ``clk`` pin lies at the centre of the south edge. The APB and test pins
lie on the south edge on either side of it.

3. Stream formats
=================

3.1 LLR input
-------------

A code block of K bits is sent as the three sub-block streams of 3GPP
TS 36.212 (Multiplexing and channel coding), section 5.1.3.2, each of
D = K + 4 entries: d0 (systematic), d1 (parity 1) and d2 (parity 2). Beat n
carries the entries 3n, 3n + 1 and 3n + 2 of all three streams as triples
t = 0, 1, 2. A code block takes ceil((K + 4) / 3) beats, and the unused
triples of its last beat are ignored. The table gives the fields of
``llr_tdata``.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Bits
     - Field
   * - [18t + 5 : 18t]
     - d0 LLR of entry 3n + t, 6-bit two's complement
   * - [18t + 11 : 18t + 6]
     - d1 LLR of entry 3n + t
   * - [18t + 17 : 18t + 12]
     - d2 LLR of entry 3n + t
   * - [54]
     - code-block start, set on the first beat of each code block
   * - [55]
     - transport-block start, set on the first beat of the first code
       block of a transport block
   * - [63:56]
     - transport-block tag, the same on all beats of the transport block

An LLR is positive for a 0 bit. ``llr_tlast`` is set on the last beat of
each code block. The pool ends a code block on ``llr_tlast`` and does not
read bit 54. A code block sent with fewer beats than ceil((K + 4) / 3) is
decoded with the entries of its missing beats taken from the last values
that the sub-decoder's LLR bank held there, which may be those of an
earlier block, so its bits, iterations and CRC results are not specified.
Beats sent after the last of ceil((K + 4) / 3) are taken and ignored.
Neither affects later transport blocks. The test cases sent blocks one, two
and half their beats short, one and two beats long and twice as long, and a
short block right after a full one on the same sub-decoder. The LLR blocks
of a dropped descriptor (section 3.2) are taken up to each ``llr_tlast``
and discarded. Entries K to K + 3 carry the twelve tail bits in the order of
36.212, section 5.1.3.2.2. The sub-decoder replaces the d0 LLR of each
filler position by +31 and uses the d1 LLR as received, which is 0 for these
entries because 36.212 marks them as null.

3.2 Descriptor input
--------------------

Each transport block has one descriptor, made of a header beat followed by
one beat for each of its C code blocks, with ``desc_tlast`` on the last beat.
The header fields are given in the first table and the code-block fields in
the second. Reserved bits must be 0.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Bits
     - Header field
   * - [7:0]
     - transport-block tag, equal to the tag of its LLR beats
   * - [13:8]
     - code-block count C, 1 to 63
   * - [19:14]
     - filler F, 0 to 63, applied to code block 0
   * - [62:20]
     - reserved
   * - [63]
     - header flag, 1

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Bits
     - Code-block field (beat r + 1 for code block r)
   * - [12:0]
     - K, one of the 188 sizes of 36.212, table 5.1.3-3
   * - [17:13]
     - iteration budget, 1 to 16
   * - [62:18]
     - reserved
   * - [63]
     - header flag, 0

A descriptor is decoded when its block sizes lie from 40 to 6144, the
range of table 5.1.3-3 of 36.212, its filler leaves at least one bit of
code block 0 (F < K for C = 1, F < K - 24 for C > 1) and ``desc_tlast``
comes on its C-th code-block beat. The sub-decoders cannot run a block
shorter than two windows of 16, and the reorder buffer counts a block's
words in seven bits, so the range of the standard is also the range
that the hardware takes safely. Any other descriptor is dropped:

* every beat of it up to ``desc_tlast`` is taken,
* none of its code blocks is decoded, and the next C LLR blocks, C from its
  header, are taken up to each ``llr_tlast`` and discarded,
* its transport block gives no beat on ``dec_`` and is not counted by
  ``TB_COUNT``, ``CB_COUNT``, ``TB_CRC_FAIL`` or ``ITER_COUNT``,
* ``DESC_DROPPED`` counts it (section 4.2),
* the next transport block is decoded as if it had not been sent.

``STATUS[0]`` stays low until the dropped LLR blocks have been taken. Every
value that a field can carry has an outcome, given in the following table
for the values outside the ranges above. A descriptor field is read when
its beat is taken, so the outcome concerns only the transport block that
carries it. For K the test cases sent the values in parentheses, each as
the first and as a middle block of a transport block.

.. list-table::
   :header-rows: 1
   :widths: 22 20 58

   * - Field
     - Value
     - Outcome
   * - C, header [13:8]
     - 0
     - The descriptor is dropped: its header and every beat after it up to
       ``desc_tlast`` are taken and discarded. No code block is dispatched,
       no LLR beat is taken, no output is given and ``DESC_DROPPED``
       counts it. Later transport blocks are decoded as if it had not been
       sent.
   * - Header [62:20], code-block [62:18]
     - any bit set
     - Ignored.
   * - Header flag, bit 63
     - 0 on a beat that follows ``desc_tlast``
     - The beat is taken and discarded alone, and is not counted. A
       descriptor whose ``desc_tlast`` came one beat early thus loses only
       itself, and its last beat is discarded this way.
   * - Header flag, bit 63
     - 1 on a code-block beat
     - The descriptor is dropped.
   * - ``desc_tlast``
     - on a beat other than the C-th code-block beat, or on the header
       with C > 0
     - The descriptor is dropped. A beat after the C-th is taken into the
       dropped descriptor, up to ``desc_tlast``.
   * - Iteration budget, [17:13]
     - 0
     - Taken as 1.
   * - Iteration budget, [17:13]
     - 17 to 31
     - Taken as 16. A block thus never runs more than 16 iterations, and
       ``dec_tuser[6:2]`` and ``ITER_COUNT`` report the iterations run.
   * - K, [12:0]
     - 40 to 6144, not one of the 188 sizes (41)
     - The block is decoded as a block of K bits and gives as many output
       bits as a legal block of that size. Its bits, its CRC result and the
       transport block's CRC result are not specified (with K = 41 an
       extrinsic write of the sub-decoder is lost). Later transport blocks
       are not affected.
   * - K, [12:0]
     - 0 to 39 (0, 16, 17, 39)
     - The descriptor is dropped.
   * - K, [12:0]
     - 6145 to 8191 (6145, 6152, 8128, 8129, 8191)
     - The descriptor is dropped.
   * - F, header [19:14]
     - K or more for C = 1, K - 24 or more for C > 1, K of code block 0
     - The descriptor is dropped.

A transport block with C = 1 carries CRC24A in its only code block and no
code-block CRC. With C > 1 each code block carries CRC24B and the
concatenated payloads carry CRC24A. Both CRCs are those of 36.212,
section 5.1.1, with a zero initial value. Consecutive transport blocks must
carry increasing tags (modulo 256), because the resynchronization after a
core reset compares tags by age (section 5.3).

3.3 Decoded output
------------------

For each transport block the output bit stream is the concatenation of the
decoded bits of its code blocks 0 to C - 1, with the first F bits removed
from block 0 and, when C > 1, the last 24 bits (CRC24B) removed from each
block. The stream is therefore the transport-block payload followed by its
24 CRC24A bits. Bit n of the stream is ``dec_tdata[n mod 32]`` of beat
floor(n / 32), the last beat is padded with zeros, and ``dec_tlast`` marks
the last beat. The table gives the fields of ``dec_tuser``.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bit
     - Meaning
   * - [0]
     - first beat of a transport block
   * - [1]
     - the beat holds the last output bit of a code block
   * - [6:2]
     - with [1], the iterations used by that code block, 1 to 16
   * - [7]
     - with [1], the code block passed its CRC check (CRC24B, or
       CRC24A when C = 1)
   * - [8]
     - with ``dec_tlast``, the transport block passed its CRC24A check

Bits [6:2] and [7] are 0 on a beat without [1], and bit [8] is 0 on a beat
without ``dec_tlast``. A code block that gives fewer than 32 output bits (K
of 40 or 48 with C > 1, or block 0 with a large filler) can end on the same
beat as the block before it. That beat then reports the later block alone
in [6:2] and [7], and the earlier block is seen only in ``CB_COUNT`` and
``ITER_COUNT``, so a failed CRC24B of the earlier block does not appear at
the port. The data bits of the beat and every later beat are not affected.
The code-block CRC
reported in [7] is that of the last natural half the block ran (section 2.4
of the Glenwood-TDEC specification), and the transport-block CRC in [8] is
computed over the delivered stream.

3.4 Stream handshakes
---------------------

A beat is transferred in a cycle in which its ``tvalid`` and ``tready`` are
both high. ``desc_tready`` and ``llr_tready`` come from registers, and a
source may present a beat in any cycle. The two input streams are
handshaken separately. A source may hold a transport block's LLR blocks
until its descriptor has been taken, but must present the descriptor
without waiting for LLR beats of its transport block.

``dec_tready`` drives only the load enable of a two-entry output buffer,
whose outputs are the ``dec_*`` registers. Once ``dec_tvalid`` is high it
stays high with unchanged ``dec_tdata``, ``dec_tlast`` and ``dec_tuser``
until the beat is taken. Each beat is sent once and in order, and
transport blocks leave in the order of their descriptors.

4. Registers
============

4.1 APB transfers
-----------------

The slave follows AMBA APB with ``apb_pready`` and ``apb_pslverr``. Its
inputs are registered, and a transfer is taken when the registered
``apb_psel`` and ``apb_penable`` are both high, so a transfer already in its
access phase when ``presetn`` is released still completes. All registers
lie in the ``clk`` domain and are reached through a four-phase request and
acknowledge handshake, so each access has at least two wait states and its
length depends on the ratio of the two clocks. ``apb_prdata`` is 0 on all
writes and failed accesses.

A transfer ends with ``apb_pslverr`` high, no effect and ``apb_prdata`` 0
in the following cases:

* the address is not in the map of section 4.2,
* the access writes a read-only register,
* the access writes 1 to ``BIST_CTRL[0]`` and the start is refused
  (section 6),
* the access meets a core reset as section 5.1 gives.

4.2 Register map
----------------

All registers are 32 bits wide. The address is ``apb_paddr[11:0]``. The table
gives the register map. The counters and ``SCRATCH`` are reset by ``rst_n``
only, and all counters wrap.

.. list-table::
   :header-rows: 1
   :widths: 10 16 8 14 52

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x000
     - ``ID``
     - RO
     - 0x7DEC0001
     - block identifier
   * - 0x004
     - ``STATUS``
     - RO
     - 0x1
     - [0] pool idle, [1] BIST busy, [2] BIST done since the last accepted
       start
   * - 0x008
     - ``BIST_CTRL``
     - WO
     -
     - write [0] = 1 to start memory BIST, reads as 0
   * - 0x00C
     - ``BIST_PASS``
     - RO
     - 0x0
     - [18:0] one pass bit per macro
   * - 0x010
     - ``BIST_FAIL``
     - RO
     - 0x0
     - [18:0] one fail bit per macro
   * - 0x014
     - ``TB_COUNT``
     - RO
     - 0x0
     - transport blocks delivered
   * - 0x018
     - ``CB_COUNT``
     - RO
     - 0x0
     - code blocks decoded
   * - 0x01C
     - ``TB_CRC_FAIL``
     - RO
     - 0x0
     - transport blocks whose CRC24A failed
   * - 0x020
     - ``ITER_COUNT``
     - RO
     - 0x0
     - sum of the iterations used by all decoded code blocks
   * - 0x024
     - ``SCRATCH``
     - RW
     - 0x0
     - 32 bits with no function
   * - 0x02C
     - ``DESC_DROPPED``
     - RO
     - 0x0
     - descriptors dropped (section 3.2)

``DESC_DROPPED`` counts a descriptor when the descriptor store takes its
``desc_tlast`` beat, and one with C = 0 when the store takes its header.
The store takes no beat while both descriptor banks hold transport blocks
not yet dispatched in full, so the count can follow the transfer at the
port by that long. The count is exact and in descriptor order. After
power-up or a core reset, a descriptor that the store takes before the
intake has matched the two streams is counted instead when it is dropped
at dispatch (section 5.3), which can come after the count of a later
descriptor. Like the other counters, it is 32 bits wide and wraps. Address 0x028 stays unmapped, as in release 1.4.
``STATUS[0]`` is high when nothing is held in the intake, no code block is
dispatched, loading, decoding or draining, and the reorder buffer and the
output buffer are empty. ``TB_COUNT`` and ``TB_CRC_FAIL`` count a transport
block when its last beat enters the output buffer, and ``CB_COUNT`` and
``ITER_COUNT`` count a code block when output reassembly finishes it.
A write of 0 to ``BIST_CTRL[0]`` has no effect and completes without error.

The macro bits of ``BIST_PASS`` and ``BIST_FAIL`` are ordered as in the
table below, for s = 0 to 3. Both bits of a macro are 0 before its first
test, and both registers are cleared when a test is accepted.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bit
     - Macro
   * - [4s + 0]
     - ``u_subdecoder_s``, LLR bank 0
   * - [4s + 1]
     - ``u_subdecoder_s``, LLR bank 1
   * - [4s + 2]
     - ``u_subdecoder_s``, extrinsic macro 0
   * - [4s + 3]
     - ``u_subdecoder_s``, extrinsic macro 1
   * - [16]
     - descriptor bank 0
   * - [17]
     - descriptor bank 1
   * - [18]
     - reorder buffer

5. Resets
=========

Each reset is asserted asynchronously and released through a two-stage
synchronizer in its clock domain. A reset of one domain alone leaves the
other domain running. No port accepts a transfer while the logic behind it
is in reset: ``desc_tready`` and ``llr_tready`` are low and ``dec_tvalid`` is
low while the core is in reset, ``apb_pready`` is low while the APB slave is
in reset, and an APB access that reaches the core while the core is in reset
ends with ``apb_pslverr``. The same holds in test mode: the synchronizers
are not on the scan chains and have no test-mode bypass, so a release takes
two edges of the domain's clock there too.

5.1 Core reset alone
--------------------

``rst_n`` resets all ``clk`` registers of the top and of the four
partitions, including the register file and its counters. Each transport
block in flight is lost, including one whose output had already begun.
``desc_tready`` and ``llr_tready`` fall with the assertion and rise again
within four ``clk`` cycles after the release. A core reset during memory
BIST stops the test and clears its results. The APB slave keeps running.

An APB access whose setup phase starts while ``rst_n`` is asserted, two or
more ``pclk`` cycles before its release, ends with ``apb_pslverr`` and has
no effect. An access in progress when ``rst_n`` is asserted, or whose setup
phase starts less than two ``pclk`` cycles before the release or less than
four after it, may end either way. A write in progress when ``rst_n`` is
asserted may be lost with the reset or take effect after it, and any other
write that ends without ``apb_pslverr`` takes effect. An access whose setup
phase starts four or more ``pclk`` cycles after the release never ends with
``apb_pslverr`` for this reason.

5.2 APB reset alone
-------------------

``presetn`` resets the APB slave and the ``pclk`` side of the register
handshake only. Decoding, the streams, the register contents and the
counters are unaffected. After the release the slave passes no access to
the core until the core's acknowledge has been low for 32 ``pclk`` cycles
in a row, because an access cut short by ``presetn`` can still be
acknowledged up to about ten ``clk`` cycles later. This holds for a ``clk``
of at least 12.5 MHz at a 50 MHz ``pclk``. An access presented in the first
cycle after the release is held with ``apb_pready`` low meanwhile, for about
40 wait states, and then completes normally. An access cut short by
``presetn`` may or may not have taken effect.

5.3 Resynchronization after a core reset
----------------------------------------

The HARQ combiner is not reset with the pool, so after the release of
``rst_n`` the intake realigns both streams to one transport block by itself:

1. On the descriptor stream, beats are discarded until a header, that is a
   beat with the header flag (bit 63) set. From that header on, the
   descriptors pass to the descriptor store, which holds up to two of them
   undispatched, and one with C = 0 is discarded there.
2. On the LLR stream, beats are discarded until a beat with the
   transport-block start (bit 55) set.
3. The tag of that LLR beat is then compared with the tag of the oldest
   descriptor in the store as d = (descriptor tag - LLR tag) mod 256. With
   d = 0 both streams are aligned and normal operation resumes, starting
   with that descriptor. With d from 1 to 127 the LLR transport block is
   older and is discarded up to the next beat with bit 55 set. With d from
   128 to 255 the descriptor is older and is discarded from the store. The
   comparison is repeated until the tags are equal.

The first transport block decoded after a reset is therefore the first one
that both streams present from its start, and a source that resumes at a
transport-block boundary loses nothing, whichever stream it presents first.
The same holds after power-up. Beats discarded here are not counted, so a
descriptor with C = 0 discarded here is not counted by ``DESC_DROPPED``. A
descriptor that section 3.2 drops and that the store took before the tags
matched is counted when it is dropped at dispatch, since until then it
could still be discarded here. The rule applies only after power-up or a
core reset, and in normal operation no beat is discarded.

6. Memory BIST
==============

A write of 1 to ``BIST_CTRL[0]`` asks for a march test of all 19 macros at
the core clock. The request first lowers ``desc_tready`` and
``llr_tready``, while ``STATUS[1]`` stays low. Once both have been low for
two cycles, the start is accepted only if all of the following hold:

* the intake's port registers and skid buffers are empty,
* the descriptor store is empty and no descriptor has been taken in part,
* no code block is dispatched, loading, decoding or draining,
* the reorder buffer and the output buffer are empty,
* no test is running.

When the start is accepted, the write completes without error,
``STATUS[1]`` is set and both inputs stay stalled until the test ends. When
it is refused, the write ends with ``apb_pslverr``, the inputs resume, and
no state of the pool has changed. A part-received descriptor or code block
always leads to a refusal, since the march would overwrite it.

A test lasts about 143,400 ``clk`` cycles. At its end ``BIST_PASS`` and
``BIST_FAIL`` are loaded, ``STATUS[1]`` falls and ``STATUS[2]`` is set, the
scheduler, descriptor and reorder pointers are cleared, and the inputs are
released. All macros are left holding zeros. The intake keeps its
resynchronized state, since both streams were stopped at beat boundaries.

7. Partition ports
==================

7.1 Port list
-------------

The partition ``tdec_subdecoder`` runs on ``clk`` alone and takes the core
reset after the top's synchronizer. Data inputs are registered in the
partition's dock before use, and outputs come from registers. The
four answering inputs ``blk_cmd_valid``, ``iter_grant_valid``,
``blk_done_ready`` and ``hd_ready`` also clear their one handshake register
directly, so a stale ready or valid is never seen for a cycle. The table
lists the ports.

.. list-table::
   :header-rows: 1
   :widths: 22 7 7 64

   * - Port
     - Dir
     - Bits
     - Function
   * - ``clk``, ``rst_n``
     - in
     - 1
     - core clock and synchronized core reset
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     - test controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 5
     - scan chains
   * - ``blk_cmd_valid``
     - in
     - 1
     - one-cycle block command, only while ``blk_cmd_ready`` is high
   * - ``blk_cmd_ready``
     - out
     - 1
     - a bank is free and no block is loading
   * - ``blk_cmd_k``
     - in
     - 13
     - block size K
   * - ``blk_cmd_filler``
     - in
     - 6
     - filler F, 0 except for the first code block of a transport block
   * - ``blk_cmd_iter``
     - in
     - 5
     - iteration budget, 1 to 16
   * - ``blk_cmd_crc24a``
     - in
     - 1
     - 1 for a CRC24A check (C = 1), 0 for CRC24B
   * - ``blk_cmd_seq``
     - in
     - 10
     - code-block sequence number, returned with the block
   * - ``llr_valid``
     - in
     - 1
     - one LLR beat for the bank being loaded
   * - ``llr_data``
     - in
     - 54
     - the three triples of an LLR beat, bits [53:0] of section 3.1
   * - ``llr_last``
     - in
     - 1
     - last beat of the block
   * - ``iter_req_valid``
     - out
     - 1
     - budget used up without a pass, one more iteration asked for
   * - ``iter_req_seq``
     - out
     - 10
     - sequence number of the asking block
   * - ``iter_grant_valid``
     - in
     - 1
     - one-cycle answer to a request
   * - ``iter_grant_ok``
     - in
     - 1
     - with ``iter_grant_valid``, 1 grants one iteration and 0 ends the
       block
   * - ``blk_done_valid``
     - out
     - 1
     - block decoded, held until taken
   * - ``blk_done_ready``
     - in
     - 1
     - completion taken
   * - ``blk_done_seq``
     - out
     - 10
     - sequence number of the decoded block
   * - ``blk_done_iter``
     - out
     - 5
     - iterations used, 1 to 16
   * - ``blk_done_crc_ok``
     - out
     - 1
     - result of the last stop check's CRC
   * - ``hd_valid``
     - out
     - 1
     - one hard-decision word offered
   * - ``hd_ready``
     - in
     - 1
     - word taken
   * - ``hd_data``
     - out
     - 64
     - bit j holds the hard decision of position 64w + j of word w
   * - ``hd_last``
     - out
     - 1
     - last word of the block
   * - ``bist_start``
     - in
     - 1
     - one-cycle pulse, starts the partition's march test
   * - ``bist_busy``
     - out
     - 1
     - test running
   * - ``bist_pass``, ``bist_fail``
     - out
     - 4
     - per macro, valid while ``bist_busy`` is low

The llr, block command and grant inputs, and ``hd_ready``, are driven by the
top from registers. The command fields, ``llr_data``, ``llr_last`` and
``iter_grant_ok`` are shared by the four partitions, and each partition has
separate valid and ready signals.

7.2 Event order
---------------

The events of one code block at the partition pins follow the order in the
table. A partition holds at most two blocks, one decoding and one loaded or
loading.

.. list-table::
   :header-rows: 1
   :widths: 5 30 65

   * - Step
     - Event
     - Rule
   * - 1
     - ``blk_cmd_ready`` high
     - A bank is free and no block is loading. It stays high until a
       command arrives.
   * - 2
     - ``blk_cmd_valid`` pulse with the command fields
     - Driven only in a cycle in which ``blk_cmd_ready`` is high.
       ``blk_cmd_ready`` is low in the next cycle and stays low at least
       until the block's last LLR beat has been taken.
   * - 3
     - ``llr_valid`` beats, the last with ``llr_last``
     - Exactly ceil((K + 4) / 3) beats in order, the first no earlier than
       the cycle after the command. Gaps are allowed and each beat is
       taken, since the port has no ready.
   * - 4
     - decoding starts
     - When the bank is loaded, no other block is decoding and the previous
       block has passed to the drain side. The bank is free again once the
       block's last stop check is done.
   * - 5
     - ``iter_req_valid`` high with ``iter_req_seq``
     - After a failed stop check at the last budgeted iteration i, for
       i < 16 only. Held until ``iter_grant_valid``, and low in the cycle
       after it. One answer per request.
   * - 6
     - ``blk_done_valid`` high with its fields
     - When the block is finished and the previous block's ``hd_last`` has
       been taken. Taken in the cycle in which ``blk_done_ready`` is high,
       and low in the next cycle.
   * - 7
     - ``hd_valid`` words 0 to ceil(K / 64) - 1, ``hd_last`` on the last
     - Only after the completion is taken. A word is taken in a cycle with
       ``hd_valid`` and ``hd_ready`` both high, after which ``hd_valid`` is
       low for at least one cycle. Bits beyond position K - 1 are 0.
       ``hd_ready`` may be held high.

The next block's first natural half runs while the drain reads the store,
and it issues step k only after the drain has read position k. A slow
``hd_ready``, or a short block after a long one, therefore stalls the next
block rather than the drain.

The top drives the partition ports as follows. ``blk_cmd_valid`` is raised
for one cycle in the cycle after ``blk_cmd_ready`` is sampled high. The next
command to any partition follows the previous block's last LLR beat and
comes at least 16 cycles after the previous command. ``iter_grant_valid``
and ``blk_done_ready`` are one-cycle pulses at the earliest two cycles after
the request or completion is first seen, and the top then ignores that
signal until it has seen it low. ``bist_start`` goes to all four partitions
at once, and each raises ``bist_busy`` within six cycles.

8. Shared resources
===================

Wherever two requests can meet on one address or resource, the outcome is
fixed as in the table below. A rule that leaves the order free says so.

.. list-table::
   :header-rows: 1
   :widths: 22 28 50

   * - Resource
     - Requests that meet
     - Outcome
   * - Two-port extrinsic macro
     - a read and a write of the same word in one cycle
     - The read gets the macro. The write enters a two-entry queue of its
       macro and is written in a later cycle in which that macro has no
       direct write and the queued word is not being read. A half ends only
       when both queues are empty. The macro never sees a read and a write
       of one word in one cycle, and the wrapper asserts this in
       simulation.
   * - Reorder buffer space
     - finished blocks waiting to drain
     - Each code block gets its range of ceil(K / 64) words at dispatch, in
       code-block order, circular over 512 words. A block may start to
       drain only when its range ends within 512 words of the oldest
       unreleased word. A block that does not fit has its completion taken
       (its credits are returned) but waits with ``hd_ready`` low.
   * - Reorder buffer writes
     - words of several drains in one cycle
     - Every partition whose completion is taken and whose range fits
       drains at once, one word at a time through a one-word holding
       register of its own. When held words of several partitions wait in
       one cycle, the word of the oldest code block is written first and
       the others stay held with ``hd_ready`` low. The order between drains
       is otherwise free, and each block's words go in order to
       consecutive addresses of its range.
   * - Reorder SRAM port
     - an output read and a drain write in one cycle
     - The one that lost the previous such meeting wins. A request alone is
       served at once.
   * - Credit pool of a transport block
     - completions and iteration requests in one cycle
     - One table event per cycle. Completions go before requests, and
       within each kind the lower partition index goes first. A request is
       granted when the pool is above 0 and the block's allowance is below
       16. The pool then drops by 1. Two requests for the last credit give
       it to the lower index and refuse the other one cycle later.
   * - Descriptor banks
     - a new descriptor and the dispatch of the previous one
     - A bank is freed in the cycle in which the last code block of its
       transport block is dispatched, and the next descriptor may then
       fill it.
   * - APB access and core reset
     - an access and ``rst_n``
     - As in section 5.1.
   * - Memory BIST and traffic
     - a start request and beats or blocks in flight
     - As in section 6. Traffic always wins, and the start is refused.

A block's credits are added to its transport block's pool in the cycle in
which its completion is taken, and a request can use them from the next
cycle. The order in which partitions finish is free, and with it the order
in which credits are granted within a transport block. The decoded bits of
a block depend on its iteration count only, and the output order is fixed
by the descriptors.
