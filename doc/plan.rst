..
   ---------------------------------------------------------------------------
   plan.rst : specification of the decoder pool
   ---------------------------------------------------------------------------

==========================================
Glenwood-TDEC specification
==========================================

1. Design
=========

Glenwood-TDEC is the LTE turbo decoder of a small-cell uplink baseband. It
takes transport blocks that the HARQ combiner has already segmented, decodes
their code blocks on four identical sub-decoders and sends the decoded
transport blocks, in order and with their CRC results, to the MAC interface.
It is built in IHP SG13G2 for 88 MHz at the slow corner (1.08 V, 125 C).

Two AXI4-Stream inputs of 64 bits carry descriptors and LLRs. A scheduler
dispatches code blocks in order to free sub-decoders. Each sub-decoder is a
radix-2 max-log-MAP engine with a sliding window and the QPP interleaver,
and it stops early on the code-block CRC or on hard-decision agreement.
Iterations that a block does not use go to later blocks of the same
transport block, up to 16 per block. Output reassembly strips the code-block
CRCs and filler bits, checks the transport-block CRC and sends the bits on a
32-bit AXI4-Stream. APB gives control and status.

The design is hardened at two levels. The partition ``tdec_subdecoder`` is
built once and placed four times (``u_subdecoder_0`` to ``u_subdecoder_3``)
in the top ``tdec_pool``.

The ports and registers, with the rules that a testbench needs, are given
in the Glenwood-TDEC interface specification. This document gives the
algorithm, the units, the memories, the floorplan, the clock and power plans
and the test plan.

2. Decoding
===========

2.1 Code and interleaver
------------------------

The constituent code is the 8-state recursive systematic code of 3GPP
TS 36.212 (Multiplexing and channel coding), section 5.1.3.2.1, with
feedback 1 + D^2 + D^3 and parity 1 + D + D^3. The state is the shift
register (s1, s2, s3) with s1 the newest bit, numbered 4 s1 + 2 s2 + s3.
From state s with input u the feedback bit is a = u xor s2 xor s3, the
parity is a xor s1 xor s3, and the next state is (a, s1, s2). Both encoders
start in state 0 and are terminated to state 0 by three tail steps, whose
twelve bits arrive in positions K to K + 3 of the three LLR streams as in
36.212, section 5.1.3.2.2.

The interleaver is the QPP permutation pi(i) = (f1 i + f2 i^2) mod K with
the f1 and f2 of 36.212, table 5.1.3-3, for the 188 sizes from 40 to 6144.
The address generator steps pi by the recursion pi(i+1) = pi(i) + g(i),
g(i+1) = g(i) + 2 f2, both modulo K, with no multiplier.

2.2 Fixed-point arithmetic
--------------------------

The reference model and the RTL are bit-exact. The table gives the widths.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Bits
     - Rule
   * - Channel LLR
     - 6
     - signed, positive for a 0 bit
   * - Stored a-priori value
     - 9
     - signed, saturated
   * - State metric
     - 13
     - modulo arithmetic, compared by the sign of the difference
   * - A-posteriori LLR
     - 13
     - difference of two modulo maxima, read as signed

The branch metric of systematic bit u and parity bit p is
gamma(u, p) = (u = 0 ? Lsa : 0) + (p = 0 ? Lp : 0), where Lsa is the
systematic LLR plus a-priori value, saturated to 9 bits, and Lp is the parity
LLR. A known state is initialized to 0 and the other states to -2048. The
hard decision is 1 when the a-posteriori LLR is negative. The extrinsic value
is E = L - Lsa, scaled to floor(3 E / 4) and saturated to 9 bits.

2.3 Sliding window
------------------

The block is cut into windows of ``WINDOW`` = W trellis steps from step 0,
and the last window may be shorter. The forward recursion runs over the whole
block. The backward recursion of each window starts from the metrics of an
acquisition recursion run backward over the next W steps from all-zero
metrics. Where the next W steps reach the end of the block, the acquisition
runs through the tail from the terminated state and is exact. The last
window's backward recursion starts from the terminated state after the tail.

2.4 Iterations and stopping
---------------------------

The two halves of an iteration share one store, which holds a 9-bit value
and a hard decision for each position.

.. list-table::
   :header-rows: 1

   * - Half
     - Trellis input at step k
     - Store read
     - Store write
   * - Natural
     - Lsa = sat9(Ls[k] + A[k]), Lp = parity 1 [k]
     - A[k] (taken as 0 in the first half)
     - V = sat9(Ls[k] + Le) and the hard decision, at k
   * - Interleaved
     - Lsa = V[pi(k)], Lp = parity 2 [k]
     - V at pi(k)
     - Le and the hard decision, at pi(k)

A block with an iteration budget of N runs the natural half of iteration i,
then the stop check, then, unless the check passed or i = N, the interleaved
half of iteration i. The check passes when the code-block CRC over the
natural half's hard decisions is zero (CRC24B, or CRC24A for a transport block
of one code block), or, from the second iteration on, when every hard
decision of the natural half equals the one stored by the preceding
interleaved half. The output is the natural half's hard decisions, and the
block has used i iterations. A block whose budget runs out without a pass
asks the scheduler for one more iteration (section 4.3).

The systematic LLR of the first F positions of a transport block's first
code block is replaced by +31 inside the sub-decoder, since the filler bits
are known zeros.

3. Units and pipeline
=====================

3.1 Top units
-------------

The top holds the units in the table, in data-flow order.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Unit
     - Function
   * - ``stream_intake``
     - port registers and three-entry skid buffers on both input streams,
       resynchronization after a core reset, stall for memory BIST
   * - ``descriptor_store``
     - parses descriptors into two 64x64 banks, ping-ponged
   * - ``scheduler``
     - in-order dispatch, 16-slot block table, 8-entry context table,
       credit pools, completions
   * - ``llr_crossbar``
     - routes the LLR beats of a dispatched block to its sub-decoder
   * - ``hd_collector``
     - one holding register per hard-decision drain, oldest block first
       into the reorder buffer
   * - ``reorder_buffer``
     - 512x64 single-port store, circular, in code-block order
   * - ``output_reassembly``
     - strips CRC24B and filler, checks CRC24A, packs 32-bit beats into a
       two-entry output buffer
   * - ``apb_bridge``
     - APB slave in the ``pclk`` domain, with the test clock multiplexer
   * - ``control_registers``
     - register file in the ``clk`` domain, BIST start and quiescence
   * - ``mbist_controller``
     - march test of the three top macros, start and result collection for
       the partitions

3.2 Partition units
-------------------

Each partition holds the units in the table.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Unit
     - Function
   * - ``llr_buffer``
     - two 2048x64 banks, ping-ponged, filler override at load, tail LLRs
       in flops
   * - ``qpp_interleaver``
     - f1 and f2 for the 188 sizes, window-top and step-down recursions
       for the read addresses, backward recursion for the write addresses
   * - ``step_feeder``
     - step issue, memory reads, engine input assembly
   * - ``siso_engine``
     - forward, backward and acquisition recursions of eight states, window
       buffers, a-posteriori LLR and scaled extrinsic output
   * - ``result_writer``
     - engine results to store writes, decision stream to the stop unit
   * - ``extrinsic_store``
     - two 1024x32 two-port macros, field select, write queues
   * - ``stop_unit``
     - CRC24B or CRC24A check and hard-decision agreement
   * - ``hd_drain``
     - reads the hard decisions of a finished block as 64-bit words
   * - ``subdecoder_control``
     - bank states, decode sequence, credit requests, completion
   * - ``mbist_engine``
     - at-speed march test of the four macros through their BIST ports

The engine clock is gated in the RTL and runs while a half-iteration is in
progress and while the core is in reset. The enable is set in reset so that
the engine's registers take their reset on a clock edge, as the registers on
``clk`` do, even where the synchronized reset starts low and their
asynchronous clears see no falling edge in simulation. Synthesis turns the
partition's register enables into clock gates of four to eight registers
each, most of them behind the engine's gate. The top's own register
enables get such gates in the same way.

3.3 Engine schedule
-------------------

The engine takes one trellis step per cycle. A block of K steps is cut into
NW = ceil(K / W) windows, the last of W_last = K - W (NW - 1) steps, and time
is cut into periods of W cycles. The steps arrive window by window in
ascending order, each window from its highest step down. The last window
arrives as the three tail steps K + 2, K + 1 and K followed by its own steps
from K - 1 down. Four activities run side by side, each on a different
window, as the table shows for a period p in the body of the block.

.. list-table::
   :header-rows: 1
   :widths: 22 20 58

   * - Activity
     - Window
     - Work in period p
   * - Input
     - p
     - steps of window p written to input slot p mod 3
   * - Acquisition
     - p
     - backward over the arriving steps, from all-zero metrics
   * - Forward
     - p - 1
     - alpha over the window, read ascending from its slot and stored in
       the alpha buffer
   * - Backward and output
     - p - 2
     - beta from the acquisition result of period p - 1, read descending
       from its slot, LLR and extrinsic out

In period NW - 1 the acquisition starts from the terminated state over the
tail and then runs through the last window, so window NW - 2 starts from
exact metrics. In period NW the acquisition runs over the stored tail steps
again and leaves the terminated metrics for the last window, whose backward
recursion runs in period NW + 1. Period NW - 1 lasts max(W, W_last + 3)
cycles and period NW + 1 lasts W_last cycles. Outputs leave window by window
in ascending order and in descending step order inside a window.

The buffers are flip-flop arrays. Three input slots of W steps suffice,
because a window stays in slot p mod 3 for its forward recursion in period
p + 1 and its backward recursion in period p + 2, and the slot is refilled
in period p + 3. The alpha buffer holds one window of seven metrics
relative to state 0, since a common offset changes no modulo comparison.
The backward recursion reads each entry in the cycle in which the forward
recursion of the next window writes it, so the buffer reverses its address
order in every period. The three tail steps are kept in 45
flops. A backward step reaches the output registers six cycles after it is
fetched. When an input step is missing, the whole schedule stalls for one
cycle.

3.4 Half-iteration length
-------------------------

The backward recursion of a window starts from the acquisition over the
next window, which is complete only when that window has arrived in full,
and it needs the window's forward metrics from the period before. Each
window therefore leaves the engine two periods after it arrives, and a half
takes K + 2W cycles plus a fixed pipeline constant. The table gives the
cycle counts from the first memory read of a half to its last store write.
The engine's part was measured by its unit testbench at window lengths of
16, 20 and 24, and the partition's memory pipeline adds 4 cycles.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Case
     - Engine, first input to last output
     - Half, first read to last write
   * - Any K
     - K + W + max(W, W_last + 3) + 5
     - K + W + max(W, W_last + 3) + 9
   * - K = 6144, W = 16
     - 6,184
     - 6,188
   * - K = 40, W = 16
     - 77
     - 81

A half is therefore never longer than K + 2W + 12 cycles, and the
design's bound of K + 2W + 16, which the testbenches check, holds for every
size at every window length from 16 to 24 with at least 4 cycles to spare.
The next half starts only after the last store write of the previous one.
After a natural half it also waits for the stop check, whose result is
ready two cycles after the last decision. The first read of a natural half
comes 3 cycles after the last write of the interleaved half before it, and
the first read of an interleaved half 5 cycles after the natural half's
last write, so the control between the halves costs 8 cycles an iteration
and a full iteration takes 2(K + W + max(W, W_last + 3) + 9) + 8 cycles.

The specification's size section bounds a full iteration at 2(K + W)
cycles. The table below names each term that a half of this schedule
spends beyond K + W, with its cycles at W = 16, where W_last is 8 or 16
because K is a multiple of 8. Input of the K data steps and the first
drain period, in which window NW - 2 leaves the engine, make up the K + W.
The rerun of the tail acquisition in period NW is not a term of its own,
because it takes 3 of the W cycles that period NW lasts anyway for window
NW - 2.

.. list-table::
   :header-rows: 1
   :widths: 22 16 34 28

   * - Term
     - Cycles at W = 16
     - Cause
     - Can a schedule remove it?
   * - Tail input
     - 3 (W_last = 16), 8 (W_last = 8)
     - the three tail steps pass the input slot in period NW - 1, which
       also lasts at least W for the forward and backward recursions of
       the windows before it
     - only the 3 tail cycles, since the terminated metrics do not change
       between iterations and could be kept in 208 flops; the padding to W
       stays
   * - Second drain period
     - W_last
     - the last window's backward recursion needs its forward metrics,
       which period NW computes
     - only with a second LLR output stage (568 flops) and two store
       writes in a cycle, which the macros take only for positions of
       different parity, so in practice it can only be overlapped
   * - Pipelines
     - 9
     - 4 cycles of memory (store read to the pin register, to the engine
       queue, and the write register) and 5 of the engine from fetch to
       output register
     - no, because the read path at the macros binds (section 5.2) and the
       recursion is one step a cycle; it can only be overlapped
   * - Control
     - 4 on average
     - 3 cycles before a natural half, 5 before an interleaved half, which
       waits for the stop check
     - a cycle or two at most, since the check needs the last decision; it
       can only be overlapped by starting the interleaved half before the
       check is known

The first drain period cannot be shortened either. With the acquisition
rule of section 2.3 the backward recursion of window NW - 2 starts only
when the acquisition has run over the whole last window. Boundary metrics
kept from the previous iteration in place of the acquisition would need
2 NW x 7 x 13 = 69,888 bits at K = 6144, which neither fits the memories'
free bits (4,096 in the store's bits [31:30], 20,480 in the decoding bank's
bits [63:54] behind its single port) nor the cell ceiling as flops.

A floor follows for any schedule that takes one trellis step per cycle
and gives one a-posteriori value per cycle, however many reads a cycle the
memories give. Under the rule of section 2.3 the value of step j needs the
forward recursion over steps 0 to j - 1 and a backward recursion that runs
over at least W steps, or, where it starts from the tail, over the tail and
steps K - 1 down to j + 1. The first value of a half therefore leaves at
least min(W, (K + 2) / 2) cycles after the first read, which is 16 or more
at every size, and the K values follow one a cycle. A half that does not
overlap the next spends at least K + min(W, (K + 2) / 2) + 13 cycles with
the pipelines and the control, which is more than K + W at every size and
every window length from 16 to 24. A schedule that meets 2(K + W) must
start each half before the last writes of the one before. With this engine
it must do so by the excess of this schedule per half,
max(W, W_last + 3) + 13 cycles, which is 29 to 32 cycles at W = 16, 33 to
36 at W = 20 and 37 to 40 at W = 24.

The next half's first reads then meet positions that the half before
writes in its last cycles. The interleaver spreads those positions over
the whole block, so at small K a large share of the first reads finds its
position still pending. Holding each such read until its write (finding V7
of the design review) keeps every result exact, but it meets 2(K + W) at
131 of the 188 sizes only, because a read in the first window can wait up
to 70 cycles at small K. The third schedule, in section 3.9, gives up
exactness at those reads under a stated rule, and is judged by its
decoding quality.

3.5 Memory words
----------------

An LLR bank word holds the 54 bits of one input beat, that is the d0, d1 and
d2 LLRs of three consecutive entries. Word n holds beat n, and bits [63:54]
are written as 0. Only words with 3n < K are written, so a 6144-bit block
fills the 2,048 words exactly. The four tail entries K to K + 3 go to 72 flops
of the loading bank, from whichever beat carries them. The d0 LLR of a
filler position is written as +31.

The extrinsic store holds a 9-bit value and a hard decision for each of up
to 6,144 positions, in 2,048 words of three fields spread over two macros.
The table gives the placement of position p.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Item
     - Placement
   * - Macro
     - p[0]
   * - Macro address
     - p[10:1]
   * - Field f
     - p[12:11], 0 to 2
   * - Value of field f
     - bits [10f + 8 : 10f], 9-bit two's complement
   * - Hard decision of field f
     - bit 10f + 9
   * - Bits [31:30]
     - never written

Consecutive positions alternate between the macros. The QPP interleaver
keeps the parity of the step, since f1 is odd and f2 and K are even, so the
interleaved addresses alternate between the macros in the same way. A
write uses the macro's bit mask to change its field only.

3.6 Memory access per half
--------------------------

The table gives the accesses of step k in each half. Steps are issued in the
engine's input order of section 3.3. The LLR bank is single port, and it is
read on the first step of a window and whenever the step moves into the
word below, so at W = 16 it is busy in at most 7 of the 16 cycles of a
window. The other bank can load the next block meanwhile. Each two-port
macro sees at most one read on port A and one write on port B in a cycle.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Half
     - LLR bank read
     - Store read (port A)
     - Store write (port B)
   * - Natural
     - word floor(k / 3) for d0 and d1
     - A and the hard decision at k, skipped in the first iteration
     - V = sat9(Ls + Le) and the hard decision at k
   * - Interleaved
     - word floor(k / 3) for d2
     - V at pi(k)
     - Le and the hard decision at pi(k)

The word and field of each step are counted down with the step, and the
jump to the top of the next window is prepared one window ahead, so no
address is divided by three. The natural half carries the 6-bit systematic
LLR and the previous hard decision through the engine as side bits
(SIDE_BITS = 7), so the write of V needs no second bank read.

The interleaver computes its per-block constants during the first natural
half, within 2W + 4 cycles of the decode start, which is shorter than the
shortest half. The read address pi(k) of the interleaved half comes from a
window-top recursion with a stride of W steps and a recursion that steps
down from each window's top. The write address at the engine output is
regenerated by a backward QPP recursion from the address and increment of
each window's top, which wait in a four-entry queue.

A store read presented in cycle t reaches the register at the macro pins in
cycle t + 2 and the engine input queue in cycle t + 3.

3.7 Write queue
---------------

In the interleaved half the write of one position and the read of another
can fall in the same word in one cycle. The read then gets the macro and the
write enters a queue of its macro. The queue head is written in the next
cycle in which that macro has no direct write and the head's word is not
being read. A half ends only when the engine is done, the write register is
empty and both queues are empty.

The queue depth was bounded by a cycle-exact replay of the halves of all
188 sizes at each window length from 16 to 24, checked against a trace of
the RTL. The only same-word meeting left is K = 4800 at W = 22, once per
interleaved half, so the queue holds at most one entry, and it stays so when
the write latency is moved by 16 cycles either way. At W = 16 no size uses
the queue. It has two entries and is kept, because the design is valid for
every window length from 16 to 24. The natural half cannot meet, because
a read at k and a write at k' share a word only when k - k' is a multiple
of 2048.

3.8 Hard-decision drain
-----------------------

After a block's completion is taken, the drain reads its hard decisions
from the store, one position a cycle, and assembles 64-bit words, bit j of
word w holding position 64w + j. It offers ceil(K / 64) words on the
``hd_*`` port, at most one every second cycle. The next block's first
natural half, which needs no store read, runs meanwhile and issues step k
only after the drain has read position k. Since a window is issued from its
top, each window waits until the drain has passed its top, which costs
about W cycles when the drain and the next block start together. The later
halves wait until the drain has read the whole block. A slow ``hd_ready``
or a short block after a long one stalls the next block instead.

3.9 Overlapped halves under a pending-read rule
-----------------------------------------------

This section specifies a schedule that was modelled against section 3.4
and not built. The RTL keeps the schedule of sections 3.3 and 3.4. The
decision and its figures are given in section 12.1.

Each half starts its period 0 in the cycle in which the half before enters
its period NW, so that the two halves share the engine for two periods. The
older half keeps the terminated metrics that its acquisition leaves after
the tail in period NW - 1 (104 flops), so it needs no acquisition in period
NW. There it runs the forward recursion of its last window and the backward
recursion of window NW - 2, and in period NW + 1 the backward recursion of
its last window. The younger half runs its input and acquisition in its
period 0 and adds its forward recursion in period 1, so no recursion unit
serves both halves in a cycle. The younger half's first window takes input
slot NW mod 3, the one that the older half no longer uses. Each half keeps
its own context (block size, direction, window count, address recursions
and period counters), and the feeder, the write path and the store are
shared as in sections 3.6 and 3.7. The interleaved half starts before the
stop check of the natural half is known. Its first backward period waits
until the check result is registered, so it writes nothing before it, and
it is dropped without a write when the check passes.

A read of the store is pending when the write of its position by the half
before has not reached the macro at least two cycles before the read
reaches it. The feeder does not hold a pending read. It takes the value
that the position has before the first iteration instead:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Half
     - Pending value
     - Pending hard decision
   * - Natural
     - A[k] = 0
     - not compared, and the agreement check of the iteration fails
   * - Interleaved
     - V[pi(k)] = the systematic LLR of position pi(k), with the filler
       override, read from word floor(pi(k) / 3) of the decoding bank in
       place of the store
     - not read

The feeder knows a pending position from a table of the positions whose
writes are outstanding. An entry is made when the half before issues that
step, whether or not the step reads the store, and it is cleared when the
write reaches the macro. Entries carry their half's tag, and a dropped half
and a core reset clear their own entries and window-top queue entries. The
table holds 50 entries at W = 16 (66 at W = 24), and the issuing half
stalls when it is full. The model counts at most 42, 50 and 58 entries at
W = 16, 20 and 24 over the 188 sizes (``pending_schedule.py`` at commit
390bfa1), so the table never fills in it. A pending hard decision of the natural half is
compared when the older half's write of it arrives, so the agreement check
still sees every position. A bank read in place of a store read takes a
cycle in which the bank is not read for the feed, and the feed waits a
cycle when there is none. The read address pi(k) is carried as a word and
a field through its recursion, so the bank address needs no division.

A half stalls only its own issue and period counter. The older half's
recursions, output pipeline and write path run on, so the younger half may
lag the older one but never lead it. The interleaved half waits for the
interleaver's constants of section 3.6. At i = N it starts only after the
check and the answer to the request of section 2.4, since its writes would
otherwise replace the natural half's decisions of a block that ends there.
A block's first natural half does not overlap the last half of the block
before, and starts as section 3.8 gives.

The schedule adds an estimated 2,450 cells to the partition (a second
engine context, the table with its comparators, the bank fetch path and the
stall control), within its ceiling of 33,000 cells. Its model is
``model/pending_schedule.py``, with the decoding quality compared by
``model/schedule_quality.py``. Section 12.1 gives the figures.

4. Pool operation
=================

4.1 Dispatch
------------

Each descriptor is parsed into one of two descriptor banks. A bank is freed
in the cycle in which the last code block of its transport block is
dispatched, so the next descriptor can fill it while the other bank is
read. The scheduler dispatches code blocks in order, each with a 10-bit
sequence number, to a sub-decoder with a free bank. A sub-decoder with no
block is preferred to one that would load its second bank, and the lower
index wins between equals. The crossbar then routes the block's LLR beats to
that sub-decoder. The next command follows the last beat of the previous
block and comes at least 16 cycles after the previous command.

Dispatch waits while 16 code blocks are dispatched and not yet released, or
while 8 transport blocks have a context. The block table holds, for each of
its 16 slots (the low four bits of the sequence number), the block size,
its iteration allowance, its context, its first and last flags, the start
of its reorder range and its result.

4.2 Context table
-----------------

A context is given to a transport block when its first code block is
dispatched and is freed when its last code block is released. The 8-entry
table holds the filler, the CRC mode and the credit pool, and each block
carries the index of its context. Output reassembly keeps the running CRC24A
itself, since it handles one transport block at a time in order.

4.3 Credits
-----------

A context starts with a credit pool of 0. When a block's completion is
taken, the iterations it did not use (its allowance less the iterations it
used) are added to its transport block's pool. A block that fails its last
budgeted stop check asks for one more iteration. The request is granted when
the pool is above 0 and the block's allowance is below 16, and the pool then
drops by 1 and the allowance rises by 1. Otherwise the request is refused
and the block ends. A block at 16 iterations does not ask. The scheduler
takes one completion or request a cycle, completions first and the lower
sub-decoder index first within each kind.

4.4 Reorder space
-----------------

Each code block gets its range of ceil(K / 64) consecutive words in the
512-word reorder buffer at dispatch, in code-block order, starting where the
previous block's range ended. A finished block may start to drain only when
its range ends within 512 words of the oldest unreleased word. A block that
does not fit has its completion taken, so its credits are returned at once,
and waits with ``hd_ready`` low. Its sub-decoder can load and start the next
block meanwhile, up to the drain throttle of section 3.8.

The oldest undrained block always fits once all older blocks are released,
and older blocks are released by output reassembly in order without waiting
for any later block, so the pool cannot lock. A rule that counts space only
when a block starts to drain protects the oldest block but not the next
one, and a short head block with a long second block locks it.

All blocks that fit drain at once, each through a one-word holding register
in the hard-decision collector. When several held words wait for the
reorder buffer in one cycle, the word of the oldest code block is written
first.

4.5 Output reassembly
---------------------

Output reassembly reads the reorder buffer in code-block order. It keeps
bits F to K - 1 of the first block of a transport block and bits 0 to K - 1
of the others, less the last 24 bits of each block when C > 1. The kept
bits are packed into 32-bit beats, registered, checked against CRC24A and
written into the two-entry output buffer with their ``dec_tuser`` flags.
A block's whole range is released when its last word has been read.
The single port of the reorder buffer serves drain writes and output reads,
and when both ask in one cycle the one that lost the previous meeting wins.

5. Memories
===========

5.1 Macros
----------

The design holds 19 macros of the kit, each behind a wrapper. The table
gives their sizes and their slow-corner read access times, read from the
kit's slow-corner timing library (1.08 V, 125 C).

.. list-table::
   :header-rows: 1
   :widths: 34 8 12 22 12 12

   * - Macro
     - Count
     - Level
     - Use
     - Size (um)
     - Access (ns)
   * - ``RM_IHPSG13_1P_2048x64_c2_bm_bist``
     - 8
     - partition
     - LLR banks
     - 784.5 x 626.7
     - 9.0
   * - ``RM_IHPSG13_2P_1024x32_c2_bm_bist``
     - 8
     - partition
     - extrinsic store
     - 685.5 x 385.4
     - 7.4
   * - ``RM_IHPSG13_1P_64x64_c2_bm_bist``
     - 2
     - top
     - descriptor banks
     - 784.5 x 64.4
     - 5.2
   * - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 1
     - top
     - reorder buffer
     - 784.5 x 191.3
     - 6.4

All signal pins lie on the bottom edge on Metal2, and the supply pins run
upright on Metal4. The macros block Metal1 to Metal4.

5.2 Timing at the macros
------------------------

Each macro output is captured by a register placed at its pins with no
logic in between. With the 9.0 ns access of the 2048x64 macro, 0.35 ns of
uncertainty, the register's setup and 5% late derating, about 1 ns of the
11.36 ns period is left for the wire, so the register must sit at the pins.
A macro clock pin may be advanced by at most 0.2 ns (section 8). Hold on the
macro inputs, up to 1.0 ns at the slow corner, is fixed with delay cells.
The register at the pins loads on each clock edge, because the BIST engine
reads through it too.

5.3 Wrappers
------------

The wrapper ``sram_sp`` serves the three single-port sizes and picks the
macro by its word count. The wrapper ``sram_tp_1024x32`` serves the two-port
macro with port A as its read port and port B as its write port. Both tie
A_DLY and B_DLY to 1, select the macro's BIST port with BIST_EN, and
assert in simulation that no access is made in the cycle of a BIST_EN change
nor in the cycle on either side of it. The two-port wrapper also asserts
that a read and a write never reach one word in the same cycle, because the
macro has no conflict handling and its simulation model merges the two
accesses without a warning. The macro inside each wrapper is named
``u_macro``.

5.4 Memory BIST
---------------

The BIST engines run March C- (up w0, up r0 w1, up r1 w0, down r0 w1,
down r1 w0, up r0) at the core clock through the macros' BIST ports, one
operation a cycle. Each march runs once per data background, seven for the
64-bit words and six for the 32-bit words. Each partition tests its four
macros in parallel with the top's three, the two banks of a kind sharing one
sequence, so the whole test takes about 2048 x 10 x 7 = 143,400 cycles
(1.63 ms), set by the LLR banks. All macros are left holding zeros. The
march writes with every bit-mask input at 1, so the bit-mask inputs are not
covered by the test. MEN and BIST_MEN are low for one cycle on each side of
a BIST_EN change, as the macro datasheet requires. The start and its idle
condition are given in the Glenwood-TDEC interface specification,
section 6.

6. Clocks, resets and modes
===========================

The table gives the clocks. Both have 0.35 ns setup and 0.05 ns hold
uncertainty and 5% on-chip variation.

.. list-table::
   :header-rows: 1
   :widths: 12 30 20 38

   * - Clock
     - Source
     - Period
     - Domain
   * - ``clk``
     - pin at the centre of the south edge
     - 11.36 ns, 40 ns in ``shift``
     - streams, scheduler, partitions, register file
   * - ``pclk``
     - APB pin, asynchronous to ``clk``
     - 20 ns
     - APB slave

Each reset is asserted asynchronously and released through the two-stage
synchronizer of its domain. The core reset is synchronized once in the top,
and the partitions take the synchronized reset. The APB slave and the
register file exchange each access through a four-phase request and
acknowledge pair with a two-stage synchronizer on each side, and each side
clears its half of the handshake while the other domain is in reset. The
outcome of each reset alone is given in the interface specification,
section 5.

The table gives the three modes, which the constraint files and the
sign-off limits use.

.. list-table::
   :header-rows: 1
   :widths: 12 18 14 56

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Notes
   * - ``func``
     - 0
     - 0
     - normal operation at 88 MHz
   * - ``bist``
     - 0
     - 0
     - as ``func``, with the wrappers' BIST select held at 1
   * - ``shift``
     - 1
     - 1
     - scan shift at 25 MHz, all scan flops clocked from the ``clk`` pin

In test mode the ``pclk`` domain is clocked from ``clk`` through the clock
multiplexer wrapper, so one shift clock serves all chains. The two stages
of each reset synchronizer stay off the chains, so a shifted pattern never
resets a domain. In every mode a port reset asserts at once and is released
on the second clock edge, and the tester holds both resets released while
shifting.

7. Floorplan
============

7.1 Partition
-------------

The partition is laid out from the macros outward. Its two LLR banks sit
side by side along the outer edge, which is the north edge in R0, with
their pins facing south into the logic band. Its two extrinsic macros sit
along the inner edge in MX, so that their pins face north into the band.
The engine lies in the band between both pin edges. A dock at the inner
corner, east of the extrinsic macros, holds all pins and the clock entry.
A fence along the dock's pin edge holds the boundary registers, a buffer
for each port and the start and result logic of the BIST engine, and rises
just far enough to hold them at half density. The two march sequencers are
not fenced, so that the placer puts them at the macros' pin edges, because
their buses crowded the dock's only exit to the north. Macros keep 10 um
from the outline and a 15 um halo toward the band.

The outline follows from these rules. The table derives it, with the
height at the planned cell area.

.. list-table::
   :header-rows: 1
   :widths: 30 44 26

   * - Size
     - Derivation
     - Value (um)
   * - Width
     - 10 + 784.5 + 20.88 + 784.5 + 10, on the 0.48 um site
     - 1,609.92
   * - North strip
     - 10 + 626.7 + 15
     - 651.7
   * - South strip
     - 10 + 385.4 + 15
     - 410.4
   * - Dock west edge
     - 10 + 685.5 + 20.88 + 685.5 + 15, on the site
     - 1,416.96
   * - Dock
     - 1,609.92 - 1,416.96 wide, south strip high
     - 192.96 x 410.4
   * - Height
     - (A / 0.53 + 1,609.92 x 651.7 + 1,416.96 x 410.4) / 1,609.92, on the
       3.78 um row
     - 1,440.18 at A = 364,400 um2

Utilization is the standard-cell area A, with each flop counted as its scan
flop, over the core less the two macro strips. The strips take in the
macros, their halos, the 20.88 um gaps between them and the edge keep-outs.
Utilization starts at 53%, and the floorplan script computes the height from
the synthesized netlist, so the height grows with the cell area while the
width stays fixed. The rows stop one row short of the north and south
edges, so that the Metal1 rails and their via stacks stay inside the outline
and clear of the pins. At the planned height the logic band is
1,440.18 - 651.7 - 410.4 = 378.1 um high.

All partition pins lie on the dock's south edge, between 15 um from the
dock's west edge and 30 um from the east corner, grouped by interface. The
clock pin lies on Metal4, 20 um from the inner corner, where the top's
clock branch ends. Partitions route signals on Metal1 to Metal5.

7.2 Top
-------

The four partitions stand two by two around a horizontal strip that holds
the top logic. The table gives their placement. The mirroring brings all
four docks to the centre of the die.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Instance
     - Orientation
     - Place
   * - ``u_subdecoder_0``
     - R0
     - north-west
   * - ``u_subdecoder_1``
     - MY
     - north-east
   * - ``u_subdecoder_2``
     - MX
     - south-west
   * - ``u_subdecoder_3``
     - R180
     - south-east

The partition's TopMetal1 supply straps fix the die's strap pitch of
81.6 um, and the column channel is the smallest width that puts the east
column's mirrored straps on the west column's pitch. The strip is sized
like the partition band. It holds the top's cell area A_top at 53% next to
the keep-outs of its three macros, each as wide as the macro plus two
halos and as high as the macro plus its 10.08 um gap and one halo, which
makes 322,000 um2 in all. The table derives the die.

.. list-table::
   :header-rows: 1
   :widths: 30 44 26

   * - Size
     - Derivation
     - Value (um)
   * - Column channel
     - 20 x 81.6 - 1,609.92
     - 22.08
   * - Side margins
     - 42 sites beside each outer partition edge
     - 20.16
   * - North and south margins
     - 16 rows, for the supply bars and, in the south, the port buffers
     - 60.48
   * - Strip
     - (A_top / 0.53 + 322,000) / 3,282.24, at least 250, on the row
     - 253.26 up to A_top = 269,900 um2
   * - Die width
     - 2 x 20.16 + 2 x 1,609.92 + 22.08
     - 3,282.24
   * - Die height
     - 2 x 60.48 + 2 x 1,440.18 + 253.26
     - 3,254.58

At the planned sizes the die is 10.68 mm2 and its aspect ratio is 1.01.
With the strip at its least height, the specification's limit of 1.4 holds
up to a partition height of (1.4 x 3,282.24 - 2 x 60.48 - 253.26) / 2 =
2,110.5 um. The channel is within the specification's 30 um. Rows stop
5 um above and below a partition and 25 um beside it, so the channel and
the side margins hold no cells, and the channel carries only the clock
trunk. The outer 22.68 um of each edge margin holds the outer supply bar and
no rows.

The strip holds the stream intake and the two descriptor banks at its west
end, the scheduler, crossbar and hard-decision collector at its centre
beside the four docks, and the reorder buffer and output reassembly at its
east end. The descriptor banks stand 100.32 um from the west side margin,
one 10.08 um below the north partition row and one 10.08 um above the south
row, with their pins facing each other across the intake logic. The reorder
buffer stands 10.08 um below the north row and 100.32 um from the east side
margin, with its pins facing south. The 100.32 um at each end of the strip
hold the port buffers of the stream interfaces and output reassembly. Strip
macros keep a 15 um halo. The top's utilization is its cell area, with scan
flops, over the strip less its macro keep-outs, and it starts at 53%.

The descriptor and LLR pins lie on the west edge and the decoded output pins
on the east edge, each within the strip's height less 10 um at either end.
The ``clk`` pin lies on Metal4 at the centre of the south edge, with 20 um
kept free on either side, and the APB, reset and test pins lie on the south
edge within 600 um of it. The north margin holds no cells. The south margin
holds cells only within 700 um of the ``clk`` pin, for the APB bridge, the
port buffers and the clock root buffers, which leaves 100 um of rows beyond
the pins at either end for the repairs of those paths. Each port has a
buffer of its own beside its pin.
The top routes signals up to TopMetal1 and keeps TopMetal2 for supply. APB
and test signals climb to TopMetal1 in the south margin and cross the south
partitions between their straps, since the partition's abstract has no
TopMetal1 obstruction beyond the straps.

7.3 Outline at RTL freeze
-------------------------

The RTL was frozen after run R06, with WINDOW at 16 and inferred clock
gates in the partition. Later RTL changes need a reason from a report, a
review or a failing test. The two made since hold the SRAM wrappers'
assertions off until reset, each asked for by a gate-level sign-off run,
and leave the synthesized logic unchanged. A third, asked for by the pool's
gate-level run from one random start, sets the engine clock enable in reset
(section 3.2). It changes the reset value of one register, and the partition
then synthesizes to 21,720 cells in the same outline (run R15). Findings V2
and V3 of the later read-through removed the reset synchronizers' test
bypass, so that synthesis gates the pool's enables, and widened the scan
ports to 24 chains (section 10). The pool's own logic then synthesizes to
13,206 cells, and its strip, which the floorplan sizes from that area at
53%, is 7.56 um lower. The pool's logic of release 1.6 synthesizes to
13,532 cells, which makes the strip one row taller again, so the pool's
outline is 3,282.24 x 3,662.82 um (12.02 mm2), within the die-area goal of
12.18 mm2. The
derivations above, taken with the synthesized cell areas at freeze, give
the outline in the table.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Size
     - Partition
     - Top
   * - Cells after synthesis
     - 21,714 (5,585 registers)
     - 15,695 own (3,609 registers)
   * - Outline (um)
     - 1,609.92 x 1,625.40
     - 3,282.24 x 3,666.60
   * - Area
     - 2.617 mm2
     - 12.03 mm2
   * - Logic band or strip height (um)
     - 563.3
     - 294.84
   * - Utilization at start
     - 53.3%
     - 52.8%

The die's aspect ratio is 1.12, within the specification's 1.4, and the
column channel stays at 22.08 um.

8. Clock tree
=============

8.1 Structure
-------------

The ``clk`` pin lies at the centre of the south edge, below the column
channel between the south partitions, which has no rows. A buffer held on a
site in the south margin beside the pin drives the 1,700 um span of the
channel to a second buffer held at the strip's south edge, which drives a
hub on the channel's line in the middle of the strip. In each partition row
the two docks meet at the channel, so one buffer beside them drives both
partition clock pins, and the two row buffers stand at the same distance
from the hub. The tree of the top's own registers, which lie along the whole
strip, hangs on the hub and is balanced to the arrival that the partitions'
timing views give behind their clock pins, so the top's registers meet the
partitions' mean. The trunk is put in after the trees, because the tree
builder moves buffers ahead of its root. The ``pclk`` pin lies beside
``clk`` and has the same kind of trunk to the APB clock multiplexer in the
strip.

Inside a partition the clock enters at the dock, where a root buffer stands
beside the pin inside the fence. The trunk climbs the dock to the middle of
the logic band and runs west to its centre, where every branch starts at an
equal distance from both ends of the band. The engine's clock gate stands
at the centre of the registers it drives, and its branch is built first, so
that the tree from the centre balances the other registers to it.

A macro clock pin that arrives less than 0.05 ns ahead of the registers'
mean is moved up its branch one buffer at a time, so that the read paths
gain that time from the write and address paths, which have several ns to
spare. The advance is kept within 0.15 ns before routing and 0.2 ns after.
Hold into the macros is repaired with 0.1 ns in hand, twice the margin used
elsewhere. Both levels keep the kit's fanout limit of 8 on the tree.

Clock buffers are spread where they crowd a rail (section 9.4). In the
partition, a buffer whose loads all lie in the dock's fence joins the fence
at the centre of its loads. At the top, a tree buffer within 20 um of
another clock buffer in the same or the next row moves to the nearest site
up to 40 um away that keeps that spacing. Both run right after the trees
are built, ahead of the macro clock advance.

8.2 Insertion
-------------

The specification caps the insertion delay from the ``clk`` pin to any
register or macro clock pin, through the partitions, at 5.1 ns at the slow
corner, and the cap must hold with 2% supply droop on the tree. Buffer delay
follows supply drop closely, since an x% drop lengthens a buffer's delay by
about x/2 to x% (R. Saleh, S. Z. Hussain, S. Rochel and D. Overhauser,
"Clock Skew Verification in the Presence of IR-Drop in the Power
Distribution Network", IEEE Transactions on Computer-Aided Design of
Integrated Circuits and Systems, vol. 19, no. 6, June 2000, section II,
"Effect of IR-Drop on Timing"). Taking the upper end, the tree at nominal
supply may be at most 5.1 / 1.02 = 5.0 ns. The budget is split as in the
table, all as late-derated slow-corner figures.

.. list-table::
   :header-rows: 1
   :widths: 50 20

   * - Part
     - Budget (ns)
   * - Top, ``clk`` pin to partition clock pin
     - 1.8
   * - Partition, clock pin to register or macro
     - 2.9
   * - Reserve
     - 0.3
   * - Total at nominal supply
     - 5.0
   * - Cap with each clock cell scaled by its local drop
     - 5.1

The second figure scales each clock cell's delay by its local drop on both
rails, taken from the final IR map at 1.25 times the power-virus power. Both
figures are measured on the final netlists and parasitics at all corners.

8.3 Skew
--------

Skew is the spread of clock arrival over all register and macro clock pins
of the four instances. The specification's limit is 0.8 ns, and the tree
aims at 0.6 ns at nominal supply, because IR drop widens skew. A 2%
difference in drop between two branches of a 5.0 ns tree moves their
arrival apart by at most 0.1 ns, half of the 0.2 ns kept. Any macro clock
advance stays within 0.2 ns and counts toward the skew.

9. Power grid
=============

9.1 Grid
--------

Supply enters through six taps per rail on TopMetal2, three on the north
edge and three on the south, on the strap pitch nearest one sixth, one half
and five sixths of the width. Each tap is 18 um square, and the tap of the
other rail lies one pitch to the west. These twelve tap shapes are the
top's only supply pins, and the IR analysis takes its sources at the same
points.

Each edge margin holds an outer bar on the die edge and an inner bar over
the first rows, both 18 um wide on TopMetal2, which spread each tap's
current along the edge. The north outer bar is VDD and the inner one VSS,
and the south bars are the other way round. Straps of the outer bar's rail
pass under the inner bar on a TopMetal1 jumper, and each tap of the inner
bar's rail reaches the edge through a break in the outer bar, which a
TopMetal1 bridge closes.

The top's TopMetal2 straps, 12 um wide, run north to south over the whole
die, one VDD and one VSS strap in each 81.6 um pitch, directly over the
partitions' TopMetal1 straps. Via arrays fill every overlap of a TopMetal2
strap with TopMetal1 of its rail, along the whole length. The grid
generator lays straps only in a layer's preferred direction, which is east
to west on TopMetal2, so the top's grid script draws these straps, the bars
and the taps as special wires through the database. The top's metal
therefore carries the current from the taps to each partition, whatever a
partition's abstract conducts.

Each partition has Metal1 rails, Metal5 straps of 2 um every 15 um that
cross the macros' Metal4 supply pins, and TopMetal1 straps of 6 um at the
81.6 um pitch that are its supply pins. VDD lies on the partition's centre
line and at each pitch from it, and VSS half a pitch off, so the straps
line up with the top's in all four orientations.

Two hot spots, the partition's dock and the top's strip, carry local straps
(section 9.4). Over each, every TopMetal1 strap of the main grid has a 6 um
strap of the other rail 10.2 um (an eighth of the pitch) to either side.
Each local strap takes the main grid's via stack at every Metal1 rail of
its net, and 2 um Metal5 ties along the middle of every 16th row join it to
the main straps of its net. A rail there is thus never more than 15.3 um
from a stack, where it was up to 40.8 um, and 70 um at the partition's
outline beside its last VDD strap. The local straps are no supply pins.

9.2 IR budget
-------------

The specification limits static drop to 2% per rail at 1.25 times the
power-virus power, at the top and in each instance. Since the drops of the
two levels add, the limit is shared as in the table. Static drop is linear
in the load current, so each level's share at 1.0 times the virus power is
1.0 / 1.25 = 0.8%, which is the figure checked at sign-off.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Level
     - At 1.25 x virus
     - At 1.0 x virus
     - At 1.0 x, 1.08 V
   * - Top, taps to partition pins and own cells
     - 1.0%
     - 0.8%
     - 8.6 mV
   * - Partition, pins to cells
     - 1.0%
     - 0.8%
     - 8.6 mV
   * - Sum per rail
     - 2.0%
     - 1.6%
     - 17.3 mV

Power and drop are taken at the slow corner, 1.08 V and 125 C. The
power-virus run of the testbench prints the start and end of its window
(``virus_start_ns`` and ``virus_end_ns``), in which all four engines are
mid-block on random 6144-bit blocks that never converge, the next blocks
fill the other banks and the reorder buffer drains. Both levels take power
over that window only. Every instance fills a bank within the window. The
partition's power and drop are signed off with the activity of the instance
that draws the most, and the top counts each instance at that power. The
table gives the four instances at the slow corner, at 1.0 times, on the
layout before and after the hot-spot work (run R14).

.. list-table::
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - Instance
     - Power, before
     - Peak VDD / VSS, before
     - Power, after
     - Peak VDD / VSS, after
   * - ``u_subdecoder_0``
     - 32.06 mW
     - 0.699 / 0.651 mV
     - 32.14 mW
     - 0.332 / 0.295 mV
   * - ``u_subdecoder_1``
     - 31.34 mW
     - 0.699 / 0.651 mV
     - 31.42 mW
     - 0.332 / 0.295 mV
   * - ``u_subdecoder_2``
     - 30.76 mW
     - 0.699 / 0.652 mV
     - 30.83 mW
     - 0.332 / 0.295 mV
   * - ``u_subdecoder_3``
     - 30.30 mW
     - 0.699 / 0.652 mV
     - 30.37 mW
     - 0.332 / 0.299 mV

The VDD peaks are equal and the VSS peaks agree to within 4 uV, because
each lies where the clock tree, which runs alike in every instance, sets the
current. ``u_subdecoder_0`` draws the most power and has the highest mean
drop, so it is the one signed off, and the top takes each copy at its
power. The specification allows the run at most 20,000 cycles. The
``virus`` run of the testbench on the RTL at W = 16 lasted 19,190 cycles,
with its window from 125,534 ns to 218,004 ns (8,140 cycles).

The plan's first estimate of virus power is about 40 mW in a filling
partition, 31 mW in each other one and 20 mW in the top, about 150 mW in
all (an estimate, before any netlist). At 1.25 times this is about 174 mA
per rail, or 29 mA per tap. An IR check on the floorplanned
top, before placement, confirms that the drawn straps carry the current.
Its first run, on the grid stage of the first synthesized netlists with the
power estimates above placed on the partitions and the strip macros, gave
0.51% on VDD and 0.48% on VSS against the top's share of 0.8% (estimates).

9.3 Grid sizing
---------------

Each level's grid is held against its drop share and against the kit's DC
current limits (``DCCURRENTDENSITY`` of the technology LEF). At 1.25 times
the virus power the partition draws 37.1 mA a rail (32.06 mW at 1.0 times)
and the top 166.8 mA a rail (144.1 mW with its four partitions), so a tap
carries 27.8 mA. The table gives the largest current that sign-off's IR
check found in each element of the grid before the hot-spot work (run R14),
scaled to 1.25 times, against its limit.

.. list-table::
   :header-rows: 1
   :widths: 52 16 18 14

   * - Element
     - Current
     - Limit
     - Share
   * - Partition, Metal1 rail, 0.44 um
     - 0.050 mA
     - 0.44 mA
     - 11%
   * - Partition, via stack from Metal1 to TopMetal1, 14 cuts a level
     - 0.036 mA
     - 5.6 mA
     - 0.6%
   * - Partition, Metal5 strap over a macro, 2 um
     - 0.026 mA
     - 4.0 mA
     - 0.7%
   * - Partition, TopMetal1 strap, 6 um, mean of the 19 VDD straps
     - 1.95 mA
     - 90 mA
     - 2.2%
   * - Top, tap, 18 um
     - 27.8 mA
     - 288 mA
     - 9.7%
   * - Top, TopMetal2 finger of a north VSS tap, 18 um
     - 22.0 mA
     - 288 mA
     - 7.6%
   * - Top, TopMetal1 strap below a north VSS tap, 6 um
     - 9.0 mA
     - 90 mA
     - 10%
   * - Top, TopVia2 cut where a south VDD tap's finger meets the inner bar
     - 4.8 mA
     - 10 mA
     - 48%

The partition's drop within its share is set by its Metal1 rails and via
stacks. The rails are the cells' own, the strap pitch is the top's
lattice, and the strap widths enter only through the number of cuts in a
stack. Its grid is oversized: the peak before the hot-spot work was
0.87 mV against 10.8 mV (8%), and no element passes 11% of its current
limit. A grid sized to the budget would keep the pitch and narrow the
TopMetal1 straps to 3 um, with 7 cuts a via level, and the Metal5 straps
over the macros to 1 um at the same 15 um pitch, which still crosses every
macro supply pin. Its stacks would have twice the resistance, which would
take the old peak to at most 1.75 mV, 16% of the share (an estimate, not
built). The top is not oversized by more than about two. Its
drop, 4.92 mV against 10.8 mV (46%), comes from the bars and TopMetal2
straps that carry the partitions' current from the edges to the strip, and
TopMetal2 straps of 6 um would raise it to about 6 mV (an estimate).

The following table gives each level's grid cost in routing tracks and its
peak drop at 1.25 times. A strap takes its width plus two spacings and one
wire of the track pitch (``make grid-cost``). TopMetal2 carries supply only,
and its straps and bars cover 31% of the die.

.. list-table::
   :header-rows: 1
   :widths: 34 16 22 28

   * - Level and grid
     - Metal5 tracks
     - TopMetal1 tracks
     - Peak drop, share of 10.8 mV
   * - Partition, base grid
     - 20.0%
     - 26.5%
     - 0.87 mV, 8.1%
   * - Partition, with local straps
     - 20.3%
     - 28.0%
     - 0.42 mV, 3.8%
   * - Partition, sized to the budget
     - 12.5%
     - 19.2%
     - at most 1.75 mV, 16% (estimate)
   * - Top, base grid
     - 0.7%
     - 3.7% of its own, 26.5% over the partitions
     - 4.92 mV, 46%
   * - Top, with local straps
     - 1.2%
     - 6.4% of its own, 28.0% over the partitions
     - 4.66 mV, 43%

The base grid is kept. The narrower partition grid would free TopMetal1
over the partitions and Metal5 over the macros, and neither level has run
short of either (no global-routing overflow, no router violation at the
end of routing). It would also double the stack resistance, the one part
of the partition's drop that the grid sets, in the very rows where the hot
spots lie. The local straps of section 9.4 instead add metal where the
current is.

9.4 Hot spots
-------------

Hot spots are found on the IR maps of sign-off's check on the routed
layout at 1.25 times the power of ``u_subdecoder_0``, each pixel the worst
supply pin in a 10 um bin (20 um at the top). The table names them as the
maps before the work showed them, with their peaks.

.. list-table::
   :header-rows: 1
   :widths: 16 26 12 46

   * - Level and rail
     - Place (um)
     - Peak
     - Cause
   * - Partition VDD
     - dock, east end of the rows above the fence, (1596, 114)
     - 0.87 mV
     - the rails run up to 70 um east of the last VDD strap to the
       outline, and two of the tree's ``sg13g2_buf_8`` stand on one of them
   * - Partition VSS
     - dock, rows above the fence, (1453, 109)
     - 0.81 mV
     - five clock leaf buffers and a group of timing repair buffers in a
       line on the two rows above the fence, midway between VSS straps
   * - Partition VDD
     - dock, west edge, (1418, 106)
     - 0.75 mV
     - as above, 40 um from the nearest VDD strap
   * - Top VDD
     - strip, stream intake, (940, 1712)
     - 4.92 mV
     - a repair buffer and four clock leaf buffers within 40 um, furthest
       from the taps
   * - Top VDD
     - strip, reorder buffer's pin edge, (2339, 1811)
     - 4.86 mV
     - four clock leaf buffers within 40 um
   * - Top VSS
     - strip, west end, (23, 1716)
     - 3.27 mV
     - rows west of the outermost VSS strap, 27 um from it

The dock's fence is exclusive, so the tree builder's buffers for the
boundary registers are legalized onto the two rows above it. Clock buffer
spreading lets each buffer whose loads all lie in the fence join it at the
centre of its loads (33 buffers). At the top, each tree buffer within 20 um
of another clock buffer in the same or the next row moves to the nearest
site up to 40 um away that keeps that spacing (97 buffers). The local
straps of section 9.1 cover the dock and the strip.

The logic band along the LLR banks' pin edge, where the hot spot was
expected, is not one. Its rows reach 0.34 mV, against 0.40 mV in the
band's centre, because a bank's access current enters at its own supply
pins from the Metal5 straps over it, not through the band's rails. The
band's centre, where the
engine's clock tree is densest, holds the partition's peak after the work.
It stays as it is, since local straps there would take TopMetal1 from the
top's routing over all four partitions and put stacks into the most
crowded rows, for 0.4 mV against 10.8 mV. The table gives the drop before
and after at 1.25 times, each level with its own run (R14).

.. list-table::
   :header-rows: 1
   :widths: 30 17 17 18 18

   * - Level and rail
     - Peak, before
     - Mean, before
     - Peak, after
     - Mean, after
   * - Partition VDD
     - 0.87 mV
     - 0.14 mV
     - 0.42 mV
     - 0.13 mV
   * - Partition VSS
     - 0.81 mV
     - 0.13 mV
     - 0.37 mV
     - 0.13 mV
   * - Partition VDD, dock
     - 0.87 mV
     - 0.12 mV
     - 0.23 mV
     - 0.08 mV
   * - Partition VSS, dock
     - 0.81 mV
     - 0.08 mV
     - 0.25 mV
     - 0.07 mV
   * - Top VDD
     - 4.92 mV
     - 4.34 mV
     - 4.66 mV
     - 4.33 mV
   * - Top VSS
     - 3.27 mV
     - 2.73 mV
     - 2.97 mV
     - 2.72 mV
   * - Top VDD, strip
     - 4.92 mV
     - 4.42 mV
     - 4.66 mV
     - 4.40 mV
   * - Top VSS, strip
     - 3.27 mV
     - 2.76 mV
     - 2.97 mV
     - 2.74 mV

The maps after the work are drawn on the released layout, from the IR
checks of run R21 (the layout of R22 is the same): there the partition
peaks at 0.42 mV on VDD and 0.47 mV on VSS (means 0.13 and 0.13 mV), the
VSS peak at a clock leaf buffer in the band's centre at (743, 623), and
the top at 4.61 mV on VDD and 2.81 mV on VSS (means 4.28 and 2.55 mV). The
maps before are those of R14. The maps follow, on one colour scale a
level.

.. image:: images/tdec_subdecoder_ir_before.png
   :width: 600

.. image:: images/tdec_subdecoder_ir_after.png
   :width: 600

.. image:: images/tdec_pool_ir_before.png
   :width: 600

.. image:: images/tdec_pool_ir_after.png
   :width: 600

10. Test
========

All registers but the two stages of each reset synchronizer are scan flops
in full scan. Scan flops replace the flops
after the floorplan, and the chains are stitched by location after global
placement. The table gives the chains and their ports.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Level
     - Chains
     - Ports
   * - ``tdec_subdecoder``
     - 5
     - ``scan_in[4:0]``, ``scan_out[4:0]``
   * - ``tdec_pool``, ``u_subdecoder_k``
     - 5 each
     - chain j on ``scan_in[5k + j]`` and ``scan_out[5k + j]``
   * - ``tdec_pool``, own flops
     - 4
     - ``scan_in[23:20]``, ``scan_out[23:20]``

Each chain holds at most 1,200 flops, and no chain ends on the first stage
of a synchronizer. The chains are ordered by clock root, that is the
``clk`` port, the APB clock multiplexer or an inverted clock, and a chain
passes a lock-up latch only where its root changes. Branches behind clock
gates belong to their root, because ``scan_en`` holds every gate open while
shifting. A partition chain runs from a top port through the partition to
a top port with no top flop on it, so it needs no lock-up latch at the
partition boundary. The partition's 5,585 scan flops of run R10 give 1,117 a
chain, and the top's own 3,605 give 901 or 902.

Clock gates are ``sg13g2_slgcp_1`` cells, either behind the ``clock_gate``
wrapper in the RTL or inferred by synthesis, and their test enable is
``scan_en``. The clocks, the resets, ``scan_en`` and
``test_mode`` fan out unregistered, and ``scan_en`` has a buffer tree.
Shift runs at 25 MHz on the ``clk`` pin.

Memory BIST (section 5.4) covers the 19 macros at speed and is started from
the ``BIST_CTRL`` register. Its result is one pass and one fail bit per
macro.

11. Sizes and budgets
=====================

The table gives the sizes that the design is planned and laid out with.
They are the counts of synthesis at W = 16 (run R16), with the registers'
names kept, before scan, clock tree and repair. Cell counts exclude the
macros.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Level
     - Cells
     - Flops
     - Macros
   * - ``tdec_subdecoder``
     - 21,720
     - 5,585
     - 4
   * - ``tdec_pool``, own cells
     - 13,206
     - 3,609
     - 3
   * - Whole design
     - 100,086
     - 25,949
     - 19

The first estimates were 16,500 cells and 4,000 flops for the partition and
13,000 cells and 2,500 flops for the pool's own logic. The excess lies in
flip-flop arrays. Of the partition's 5,585 flops the engine holds 3,593:
1,456 in the alpha window buffer, 1,056 in its three input slots and 568 in
the LLR output stage. The MBIST engine holds 415, the interleaver 337 and
the LLR buffer's control 311. In the pool the scheduler holds 960 flops and
the stream intake 542.

The window length ``WINDOW`` moves the partition's size most, because the
alpha window buffer and the input slots are flip-flop arrays of W entries.
It was set once, at the first synthesis, to the value from 16 to 24 that
brought the partition nearest the 16,500-cell estimate, which is 16, the
bottom of the range. The sign-off limits cap each level at twice its first
estimate (33,000 and 26,000 cells).

Placed timing at the slow corner, with scan flops, clock gates, OCV and
uncertainty in, must come within 5% of the period (0.57 ns) before routing
starts. The partition constraints give each side of the partition boundary
60% of the period (6.82 ns). The two budgets overlap by a fifth of the
period, and the flat timing across the hierarchy checks the real boundary
paths.

12. Throughput
==============

The sustained workload decodes 6144-bit blocks at four iterations each on all
four sub-decoders. A block that passes its check at the fourth iteration
runs the seven halves N1 I1 N2 I2 N3 I3 N4. At W = 16 a half takes 6,188
cycles (section 3.4), so the halves alone take 7 x 6,188 = 43,316 cycles.
A block of a transport block with C > 1 delivers 6,144 - 24 = 6,120 bits.

The specification's goal is 490 delivered bits per 1,000 cycles, measured
over the steady-state window in which all four sub-decoders are busy. Four
sub-decoders reach it while a block takes at most
4 x 6,120 x 1,000 / 490 = 49,959 cycles. The halves leave
49,959 - 43,316 = 6,643 cycles per block for the six gaps between halves,
the stop checks and the handover to the next block (section 3.8). Loading
does not limit the rate, since a block's 2,050 LLR beats fill the other bank
while the current block decodes, and the four sub-decoders use about a
fifth of the LLR stream.

The ``workload`` run of the testbench on the RTL at W = 16 took 43,365
cycles for a round of four blocks, that is 49 cycles per block beyond the
halves, and measured 564.5 delivered bits per 1,000 cycles, or 49.7 Mbit/s
at 88 MHz.

12.1 Deviation on the iteration length
--------------------------------------

The specification's size estimates put a full iteration on a K-bit block at
no more than 2(K + W) cycles. This design takes
2(K + W + max(W, W_last + 3) + 9) + 8 cycles (section 3.4). The table gives
the cost at the two ends of the size range at W = 16.

.. list-table::
   :header-rows: 1
   :widths: 20 25 25 30

   * - K
     - Estimate 2(K + W)
     - This design
     - Excess
   * - 6144
     - 12,320
     - 12,384
     - 64 cycles (0.5%)
   * - 40
     - 112
     - 170
     - 58 cycles (52%)

Three schedules were tried against the estimate. The table gives each with
its best figure and what limits it.

.. list-table::
   :header-rows: 1
   :widths: 12 30 28 30

   * - Run
     - Schedule
     - Best figure
     - Limit
   * - R01
     - each window fed from its top, so that its forward recursion follows
       one period after its arrival (the schedule of section 3.3)
     - a half from K + 3W to K + 2W plus a constant, 12,384 cycles an
       iteration at K = 6144
     - the acquisition and the second pass over the last window
       (section 3.4)
   * - V7
     - halves overlapped, each read of a pending position held until its
       write
     - within the estimate at 131 of 188 sizes, 12,296 cycles at K = 6144,
       238 against 192 at K = 80
     - a read in the first window waits up to 70 cycles at small K
   * - R25
     - halves overlapped, pending reads taken by the rule of section 3.9,
       with and without a hold budget
     - within the estimate at all 188 sizes at W = 16, 20 and 24, 101
       cycles against 112 at K = 40 and 12,296 at K = 6144
     - at K = 40, 15 or 16 of the 40 reads of every half fall under the
       rule, and 245 of 2,000 blocks fail at 2.25 dB against 14

The third schedule was to be taken into the RTL only if it met the
estimate at every size at W = 16, failed no more blocks than the present
schedule plus twice the square root of that count at any of three points
across the waterfall at K = 40 and K = 6144, needed at most 2% more
iterations, added no macro and kept the partition within its cell ceiling.
It meets the cycles, the macros and the cells (about 24,200 cells), and it
decodes every block at K = 6144 exactly as the present schedule does,
because no read there is pending. At K = 40 it fails all three points.
The table gives the comparison, 2,000 blocks a point at K = 40 and 200 at
K = 6144, budget 16, the same blocks for both schedules, without the hold
budget, and with a pending hard decision compared when its write arrives
(run R25; the K = 40 rows with ``schedule_quality.py --captured-agreement``
at commit 390bfa1). No read is pending at K = 6144, so the comparison of
hard decisions does not change those rows.

.. list-table::
   :header-rows: 1
   :widths: 14 14 24 24 24

   * - K
     - Eb/N0
     - Present, failed and mean iterations
     - Section 3.9, failed and mean iterations
     - Allowed, failed and mean iterations
   * - 40
     - -0.50 dB
     - 1,030, 9.51
     - 1,566, 12.97
     - 1,094, 9.700
   * - 40
     - 1.00 dB
     - 256, 3.83
     - 833, 7.69
     - 288, 3.906
   * - 40
     - 2.25 dB
     - 14, 1.61
     - 245, 3.21
     - 21, 1.642
   * - 6144
     - 0.18 to 0.50 dB
     - 111, 24 and 4; 14.13, 10.24 and 7.21
     - the same
     - the same

The schedule is therefore not taken, and the RTL keeps the schedule of
section 3.3. The floor of section 3.4 shows that only overlapped halves can
meet the estimate, and at small K an overlap must either hold the pending
reads, which costs the cycles, or decode without their values, which costs
the quality. The miss stands after three attempts, with its figure, in
signoff/pending. At K = 6144 it costs under 1% of throughput, and the goal
of section 12 still holds. At K = 40 an iteration takes about one and a half
times the estimate, which matters only for transport blocks made of small
blocks.

13. Verification plan
=====================

13.1 Model and cases
--------------------

A reference model in Python, bit-exact with the RTL, covers the encoder,
the QPP interleaver, the fixed-point max-log-MAP half with the RTL's window
and scaling, CRC24A and CRC24B, segmentation and filler, and the credit and
release rules. It writes the test cases that the testbench reads, and its
self-checks each fail on a deliberately wrong input. The cases cover the
sustained workload, the power virus, all size classes with and without
filler, single-block transport blocks, CRC failures, mixed budgets with
credits, slow and small head blocks, the reorder lock case and the
resynchronization case. Further cases send descriptor fields and LLR
blocks outside the ranges of the interface specification (section 3)
between legal transport blocks, with the outcome that the interface gives
for each value, and ``tests/unit/fields/`` runs them on the RTL and on the
pool's routed netlist.

13.2 Testbench
--------------

The self-checking top-level testbench is written from this specification
and the interface specification, independently of the RTL. It drives the
top, checks each output beat against the model and ends each run in a pass
or fail line. The table gives its runs.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - Checks
   * - ``workload``
     - 6144-bit blocks at four iterations, prints the delivered bits per
       1,000 cycles in steady state (at least 490)
   * - ``virus``
     - at most 20,000 cycles, prints the cycle count and the window bounds
       for power
   * - ``reset_core``
     - core resets in mid-block, mid-descriptor and at a transport-block
       boundary, accesses during the reset and in the first cycle after
       it, the next transport block decoded correctly
   * - ``reset_apb``
     - APB reset in mid-traffic with an access cut short, an access in the
       first cycle after the release, decoding unaffected
   * - ``mixed``
     - mixed budgets with credits granted and refused, printed throughput,
       iteration counts in ``dec_tuser``
   * - ``heads``
     - a slow head block at 16 iterations, a 40-bit head block ahead of
       6144-bit blocks, and the reorder lock case, each in order and without
       a lock
   * - ``single``
     - single-block transport blocks, all four sub-decoders kept busy,
       printed throughput
   * - ``sizes``
     - sizes from 40 to 6144 with filler, one transport block at a time with
       its latency checked
   * - ``crcfail``
     - a failing CRC24A with passing CRC24B, a block that never converges,
       blocks whose outcome is decided by their tail LLRs, and blocks of
       LLRs at both extremes that saturate every 9-bit value at both ends
   * - ``apb``
     - all registers, unmapped addresses, read-only writes, back-to-back
       transfers
   * - ``bist``
     - started idle (passes in 2048 x 10 x 7 cycles within 1%, traffic
       correct after it), started busy and with a part-received descriptor
       or code block (refused, traffic unaffected)

Most runs drive ``dec_tready`` at random and leave random gaps in the
input streams, and every output beat is checked once and in order. At the
beat that ends each code block, its iteration count and CRC result are
compared with the model's, together with the stop reason that the model
gives.

The ``bist`` run is repeated outside sign-off with one read data bit of a
macro held at 1 while BIST runs, once for each macro kind, and must then
report that macro's fail bit and no other. These runs force a signal inside
the design, which the sign-off testbench may not do, so ``make unit`` runs
them.

Assertions active in all runs check that no two-port macro sees a read and
a write of one word in a cycle and that no macro is accessed around a
BIST_EN change. The system testbench bounds the time from a block's last
LLR beat to its first output beat by its halves at K + 2W + 16 cycles each,
its drain and 640 cycles, and the partition testbench checks each half
against section 3.4. Unit testbenches check the engine against the model at
each window length from 16 to 24, the partition against the model block by
block, and the top units with a behavioral stand-in for the partition.
Block testbenches check the extrinsic store against the write queue rule of
the interface specification (section 8), the step feeder under engine
back-pressure, the result writer at both saturation limits, the LLR banks'
contents through the BIST port and the descriptor march's exact length. Each
check has been seen to fail on a deliberate fault.

13.3 Project scripts
--------------------

The project's scripts cover what the sign-off command does not measure:

* a scan shift simulation through each chain on the final netlists,
* a short four-state simulation in which no control output is unknown after
  reset,
* flat timing across the hierarchy at each corner,
* insertion with and without droop (section 8.2) and skew (section 8.3),
* utilization of each level as section 7 defines it,
* a check of the placed design and the flow settings against the floorplan
  and scan rules of sections 7 and 10.

13.4 Sign-off
-------------

The sign-off command ``signoff`` runs at both levels with the limits of
this specification. It checks the testbench on RTL and netlists, coverage
and mutants, equivalence, clock-domain crossings, timing in each mode at
the slow and fast corners with extracted parasitics and 5% OCV, port
budgets, electrical rules, placement and routing, antennas, the power grid
and static IR drop, DRC and LVS. Continuous integration runs the testbench
and lock checks, the flow through global placement of the partition with an
equivalence check of its netlist, and the early sign-off of both levels.
The tool versions and the commands of each step are listed in tools/.

13.5 Changes after a release
----------------------------

A change to a released design is made as an ECO on its layout. The
released RTL and scripts stay as they are, so that ``make`` rebuilds the
released databases, and the RTL change stands as a patch in ``eco/`` that
``make`` applies to a copy. The copy is synthesized, and sign-off proves
the changed layout equal to that netlist. The change itself is a script on
the released final database, with spare cells where they can make it and
the base layers unchanged. It has its own sign-off configuration with the
level's locked limits, a ``[frozen]`` table that names what the start
database keeps, and goals for the cells and nets that the change may touch,
set from its design before the run. The cases that show the fault fail on
the released RTL and pass on the patched copy and on the ECO's netlist.
Release 1.4 is the first such change (``doc/integration.rst``, section 11.4).

13.6 Status
-----------

The runs made so far, with their figures, are recorded in runs/. Each
target of this specification that the design misses stands in
signoff/pending as a row of its own, under a key without a colon, with the
measured figure, the cause and the run that measured it. The sign-off
command leaves such rows to the project, and the README's open list names
the same rows. A weakness that misses no target is listed
in the README only.
