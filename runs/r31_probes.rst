..
   ---------------------------------------------------------------------------
   r31_probes.rst : probe cases of release 1.5 on releases 1.4 and 1.5
   ---------------------------------------------------------------------------

======================================================
R31 Probe cases of release 1.5 on releases 1.4 and 1.5
======================================================

1. Run
======

Release 1.5 drops a descriptor when C = 0, when a code-block beat carries K
below 40 or above 6144 or the header flag, when the filler leaves no bit of
code block 0 (F >= K0 for C = 1, F >= K0 - 24 for C > 1), or when the number
of code-block beats up to ``desc_tlast`` is not C. A dropped descriptor with
C > 0 takes its next C LLR blocks with it, gives no output and is counted in
the register ``DESC_DROPPED`` only. That register is placed at 0x02C, and
0x028 stays unmapped as in release 1.4. The model judges every descriptor
of a case by these rules (``model/descriptor_rules.py``) and expects no
output for a dropped one, and each field case carries the counters
expected at its end in ``registers.txt``. The pool testbench
``tests/unit/fields/`` reads every counter, ``SCRATCH`` and ``DESC_DROPPED``
at the end of a case, matches each output TB to the expected TBs by content
rather than by position, and can move ``desc_tlast`` (``desc_last.txt``) and
assert a core or APB reset at a chosen LLR beat (``reset.txt``).

Forty-three cases belong to release 1.5, each with three legal TBs before
the odd ones and five after them:

- filler: F = 50 and 40 on K0 = 40 with C = 1 and C = 3, F = 16 (K0 - 24)
  and F = 15 with C = 3;
- ``desc_tlast`` one beat early with C = 3, on the header with C = 1, and
  one code-block beat late with C = 2 and C = 1; the header flag on the
  middle code-block beat of three;
- an LLR block of 1024 bits two beats short or long, 172 of 343 beats
  short, 343 beats long, and the last of nine 1024-bit blocks half short
  after eight full ones, so that it lands on a bank that a full block left;
- K of 16, 17, 39, 40, 6144, 6145, 8128 and 8129 as the first and as the
  middle of three blocks, 39, 40, 6144 and 6145 also alone, two TBs out of
  range back to back (K = 39, then 6145) and one TB with two (6145 and 39);
- a core reset and an APB reset alone, each half-way through the LLR beats
  of a K = 6145 block, with an APB access set up in the first ``pclk``
  cycle after the release;
- 65,540 one-beat descriptors with C = 0 (count_zero_many);
- two code-block ends in one output beat (size_40_two_ends and
  size_48_two_ends, section 3).

In the core-reset case the testbench holds the descriptor stream at the
header after the odd TB until the release, so that both streams present
that TB from its start and the resynchronization of interface section 5.3
aligns on it. TBs still in flight at the reset may be lost, the odd TB
must be, and the counters are expected from the reset on. During the core
reset ``desc_tready``, ``llr_tready`` and ``dec_tvalid`` must stay low and an
APB read must end with ``apb_pslverr``, and both ``tready`` must be high
within four ``clk`` cycles of the release. During the APB reset
``apb_pready`` must stay low, and the write after it must complete
without error.

Every case of the groups ``findings``, ``probe`` and ``probe15`` ran, 60 in
all, in Verilator 5.046 under seven stimulus settings. The following table
gives them.

==========  ======  =========  ===================
Setting     Seed    Gaps (%)   ``dec_tready`` (%)
==========  ======  =========  ===================
default     1       20         70
seeds       2 to 5  20         70
no gaps     1       0          100
slow sink   1       50         30
==========  ======  =========  ===================

Release 1.5's RTL is release 1.4's RTL with the release 1.5 patch
applied (``make eco2-rtl``). In the design of release 1.5 (commit 990203d)
``DESC_DROPPED`` is placed at 0x02C and counts in 32 bits and wraps, like
the other counters. For a short time during the run the patch in the
working tree counted in 16 bits and stopped at 65,535. That revision was
never committed, and the runs made on it are kept in section 2 as they
ran. Release 1.4's RTL is ``rtl/`` with the release 1.4 patch
applied, built by the recipe of ``make eco-rtl``. All cases ran with
``PENDING=/dev/null``, because ``signoff/pending`` still lists size_0,
size_16, size_8129 and size_8191 and the run script fails a listed case
that passes. The RTL runs take about 30 s for all cases.

2. Results on release 1.5
=========================

The following table gives the outcome on release 1.5's RTL. The last row
is the design of release 1.5, run on ``build/tdec_pool_eco2/rtl`` as made
from commit 990203d.

=================================  =====  ================  ======  ======
Patch of ``DESC_DROPPED``          Cases  Settings          Passed  Failed
=================================  =====  ================  ======  ======
32 bits, wraps, working tree       58     all seven         58      0
32 bits, wraps, working tree       60     seeds 1, 2, 3     60      0
16 bits, stops, working tree       60     all seven         59      1
32 bits, wraps, commit 990203d     60     all seven         60      0
=================================  =====  ================  ======  ======

On the 16-bit revision count_zero_many failed. Its 65,540 dropped
descriptors read as 65,535, and every TB of it was exact:

::

   registers: STATUS 00000001 TB_COUNT 8 CB_COUNT 12 TB_CRC_FAIL 0 ITER_COUNT 12 SCRATCH 00000000 DESC_DROPPED 65535
   ERROR at cycle 155085: DESC_DROPPED is 65535, expected 65540
   59 passed, 1 failed, 0 open

On the committed patch the case reads 65,540 in all seven settings:

::

   registers: STATUS 00000001 TB_COUNT 8 CB_COUNT 12 TB_CRC_FAIL 0 ITER_COUNT 12 SCRATCH 00000000 DESC_DROPPED 65540
   60 passed, 0 failed, 0 open

The case separates a 16-bit counter that wraps (4), one that stops
(65,535) and a 32-bit counter (65,540), and it was not changed.

size_41 passes its checks, but the assertion ``queue_overflow`` of the
extrinsic store of sub-decoder 3 fails once in every setting, and on
release 1.4 at seed 1 as well. K = 41 is not one of the 188 sizes, and
the write queue of one extrinsic bank overflows, so an extrinsic write can
be lost. The cause in the interleaver was not traced. The interface leaves
the bits of such a block unspecified, and the later TBs are exact.

In reset_core the core reset was asserted at cycle 2,495 with 1,971 of
the odd block's 2,050 LLR beats taken. TBs 1 and 2 were lost in flight,
TB 4 and every later TB were exact, and the ``SCRATCH`` write set up in
the first ``pclk`` cycle after the release completed in 7 wait states
without ``apb_pslverr``. In reset_apb nothing was lost, ``DESC_DROPPED``
read 1, and the write after the release was held for 40 wait states and
then completed:

::

   core reset asserted at cycle 2495, 9 descriptor and 1971 LLR beats taken, 16 output beats
   core reset released at cycle 2545
   SCRATCH write in the first pclk cycle after the core reset: 7 wait states, pslverr 0
   APB reset asserted at cycle 2495, 17 descriptor and 1971 LLR beats taken, 16 output beats
   SCRATCH write in the first pclk cycle after the APB reset: 40 wait states, pslverr 0

The four size cases of findings X3 and X4 (size_0, size_16, size_8129,
size_8191) pass on release 1.5 in every setting.

Release 1.5's routed netlist ran every case at seed 1 in the four-state
simulator, with the partition as RTL (``build/tdec_pool_eco2/rtl``) and the
kit's cell and SRAM models. The run script was called with the variables
of ``make fields-netlist``, because the prerequisites of that target would
have rebuilt synthesis and layout. The netlist was rebuilt after the first
run, so the cases ran again on the new one, from a copy of it, because
another layout build had started by then. The following table gives both
runs.

=======  ==============  ================================  ======  ======
Run      Built from      md5sum of ``final.v``             Passed  Failed
=======  ==============  ================================  ======  ======
first    commit 990203d  39ff454aa61d7d89587aa9d834373e3c  60      0
second   commit fadf2ba  fc32c34fb6219285afbef2f62307ace8  60      0
=======  ==============  ================================  ======  ======

Both netlists gave the RTL's results at seed 1 in every case.
count_zero_many read 65,540, size_41 failed ``queue_overflow`` once,
the shared beats were those of section 3, and the resets gave the same
cycles and wait states as the RTL. In llr_short_two and llr_short_half
``TB_CRC_FAIL`` read X, as on release 1.4's netlist (section 4), because
the missing beats read LLR words that no block had written. These cases
do not check that counter. The second netlist's ``eco.sum`` holds the
hash of commit fadf2ba's ECO layout script. The first netlist was written
39 s after commit 990203d, and its inputs were not compared with that
commit.

3. Two block ends in one beat (X8)
==================================

With C > 1 a block of K = 40 or 48 gives 16 or 24 output bits, so its end
can fall in the output beat that also holds the end of the block before
it, and ``dec_tuser`` has room for one block end only. Interface section
3.3 said at the time of the runs that this never happens, and now gives
the outcome that the runs below show (the later block alone in
``dec_tuser[6:2]`` and ``dec_tuser[7]``). At most two ends can share a beat, since every block after block 0 gives
at least 16 bits.

size_40_two_ends sends three TBs with a shared beat (blocks 512 + 40 + 512
in the middle of the TB, 512 + 40 on the last beat, 40 + 40 + 512 on the
first beat), and size_48_two_ends the first two with K = 48. Block 0 of
each of these TBs carries an inverted CRC24B, so it stops by agreement
after two iterations with a failed CRC while block 1 passes after one, and
the shared beat shows whose fields it carries. In the first runs the model
left that beat's ``dec_tuser[7:1]`` unchecked, because the interface then
gave no outcome for it, and the testbench printed the beat as it came.
Release 1.5 gave the following beats in all seven settings on the
committed RTL and on the 16-bit revision, at seeds 1 to 3 on the earlier
32-bit revision and at seed 1 on both routed netlists, and release 1.4
gave the same at seed 1 on its RTL and on its routed netlist
(``build/tdec_pool_eco/final.v``):

::

   TB 3 beat 15, two block ends: user 086 last 0 data 8710095f     (512 + 40 + 512)
   TB 4 beat 15, two block ends: user 186 last 1 data 008585b1     (512 + 40)
   TB 5 beat 0, two block ends: user 087 last 0 data 5a5ee36a      (40 + 40 + 512)
   TB 3 beat 15, two block ends: user 086 last 0 data f44655e5     (512 + 48 + 512)
   TB 4 beat 15, two block ends: user 186 last 1 data e3ff1ebf     (512 + 48)

The value 0x086 has the block-end flag, one iteration and a passed CRC,
which are the fields of block 1. Block 0's end, its two iterations and its
failed CRC do not appear on ``dec_tuser`` at all, because output
reassembly keeps the fields of the last block that ended in the beat
being packed. ``CB_COUNT`` and ``ITER_COUNT`` still count both blocks
(20 blocks and 24 iterations in size_40_two_ends). Every later TB was exact
in each of these runs. A failed code-block CRC can thus be hidden at the
port, and no later TB is harmed.

The model now predicts the shared beat as interface section 3.3 gives it,
with ``dec_tuser[1]`` set and the iterations and CRC flag of the later
block, and both cases were regenerated with every bit of every beat
checked. The expected words of the five shared beats changed from
``user 000``, ``200`` (with ``tlast``) and ``001`` under a mask to
``user 086``, ``186`` and ``087``, and no other line of the cases changed.
The model refuses a two-ends TB whose two blocks would end with equal
fields, since the beat could then not tell them apart. The following
table gives the runs of the checked cases at commit e0902e5. Release
1.4 lacks ``DESC_DROPPED``, so it ran with ``+no_dropped=1`` and once
without it.

==========================  ==================  ===========  ======  ======
Design                      Settings            Cases        Passed  Failed
==========================  ==================  ===========  ======  ======
Release 1.5 RTL             all seven           two ends     2       0
Release 1.5 RTL             seed 1              probe15      43      0
Release 1.5 netlist         seed 1              two ends     2       0
Release 1.4 RTL             seed 1, no_dropped  two ends     2       0
Release 1.4 RTL             seed 1              two ends     0       2
==========================  ==================  ===========  ======  ======

The release 1.5 RTL is ``build/tdec_pool_eco2/rtl`` (patch sha256
5d0c2ccd), and the netlist is the copy of ``final.v`` with md5sum
fc32c34fb6219285afbef2f62307ace8 (section 2), with its RTL partition. The
two failures on release 1.4 are its unmapped ``DESC_DROPPED`` alone:

::

   ERROR at cycle 74896: the APB read of DESC_DROPPED ended with pslverr or no pready
   FAIL size_40_two_ends: BENCH FAIL (1 errors) [output 0, registers 1, reset 0], 0 RTL assertion failures

4. Results on release 1.4
=========================

On release 1.4 every case fails, since ``DESC_DROPPED`` is not mapped and
its read ends with ``apb_pslverr``. The table gives what each odd TB does
on release 1.4's RTL at seed 1, to itself and to the TBs after it. The
first part of R31, with the testbench reading 0x028, ran release 1.4 also
with no gaps, with 50% gaps, at seeds 2 to 5 and on its routed netlist,
with the same pattern but for the netlist differences listed below the
table. The repeat at seed 1 with the testbench reading 0x02C gave the
same later TBs in every case.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Cases
     - Odd TB on release 1.4
     - Later TBs on release 1.4
   * - count_zero, count_zero_blocks, count_zero_many
     - dropped, no output
     - exact
   * - budget_*, reserved_*, llr_short, llr_long, size_41, size_40,
       size_40_first, size_40_middle, size_6144, size_6144_first,
       size_6144_middle, filler_legal_many
     - decoded as the model expects
     - exact
   * - size_40_two_ends, size_48_two_ends
     - decoded, the shared beat with block 1's fields (section 3)
     - exact
   * - llr_short_two, llr_short_half, llr_stale, llr_long_two,
       llr_long_double
     - decoded; the long blocks exact, the short ones within their mask
     - exact
   * - size_17, size_39, size_39_first, size_39_middle, size_6145,
       size_6145_first, size_6145_middle, size_6152, size_8128,
       size_8128_first, size_8128_middle, size_pair_tbs, size_pair_blocks,
       reset_apb
     - decoded, 1 to 284 beats of output
     - exact
   * - filler_over_one, filler_equal_one, filler_edge_many
     - decoded, 2, 1 and 31 beats
     - exact
   * - tlast_late, tlast_late_one, flag_block
     - decoded (47, 32 and 62 beats); the extra beat and the flag are
       ignored
     - exact
   * - reset_core
     - lost to the reset, as expected
     - TBs 1 and 2 lost in flight, TB 4 on exact
   * - size_16
     - 1 beat
     - TB 5 wrong (65 of 127 beats differ) and late, TBs 6 to 8 exact; 3
       failed assertions ``block_longer_than_window``
   * - size_0
     - no output
     - TBs 4 to 8 lost, pool hung
   * - size_16_first, size_16_middle, size_17_first, size_17_middle
     - 287 beats
     - every later TB wrong, pool not idle at the end
   * - size_8129, size_8191, size_8129_first, size_8129_middle
     - 255, 256 or 284 beats
     - every later TB wrong, pool not idle (TB 7 of size_8129_middle
       happened to be exact)
   * - filler_over_many, filler_equal_many
     - no output
     - TBs 4 to 8 lost, pool hung
   * - tlast_early
     - no output
     - TBs 4 to 8 lost, pool hung; 1 failed assertion
       ``block_longer_than_window``
   * - tlast_early_header
     - no output of its own
     - every later TB wrong, pool hung with 190 beats open

On the netlist (before the comparison was made strict, see section 6)
three cases differed from the RTL. In tlast_early the counters read X, TBs
1 and 2, which come before the odd TB, gave no output, and TB 0 was the
only one exact. The stale descriptor word behind the early ``desc_tlast``
was never written, so its K is X in the four-state models, where
Verilator reads it as 0. In size_16_first, size_16_middle, size_17_first,
size_17_middle and tlast_early_header ``TB_CRC_FAIL`` read X, and in
llr_short_two and llr_short_half, where it is not checked, it read X as
well, because the missing beats read LLR words that no block had written.

5. Causes on release 1.4
========================

A code block with K of 17 to 23 in a TB with C > 1 is not harmless on
release 1.4, although its interface says so for all K from 17 to 8128.
Output reassembly keeps bits up to K - 24 for such a block, which wraps in
13 bits to more than 8,000, so the block gives 287 beats and every later
TB reads the wrong words of the reorder buffer. A filler of K0 or more with
C > 1 does the same in the other direction and hangs the pool, while with
C = 1 it only cuts the block's own output.

An early ``desc_tlast`` leaves the descriptor bank with fewer entries than C,
so the scheduler dispatches the last block from a stale word, and the beat
after ``desc_tlast`` is then taken as a header with its K field as C and
tag. On the header with C = 1 this shifts every later descriptor, and with
C = 3 the stale word held K = 0 and the pool hung at the feeder's
assertion. A late ``desc_tlast`` and a header flag on a code-block beat are
not checked by release 1.4, which decodes the TB.

Every one of these harms is of a descriptor that release 1.5 drops. No
probe that release 1.5 leaves to be decoded (LLR blocks short or long by
two, by half or twice their length, a short block on a bank that a full
one left, two block ends in one beat, and either reset alone) changed any
later TB on release 1.4.

6. Checks of the testbench
==========================

The old comparison of output bits and of the idle flag used ``!=``, which
lets an X bit pass in the four-state simulator, so the netlist runs of
R28 and R29 and the first netlist run here would not have seen X in a
checked output bit. Both now use ``!==``, and so does the comparison of
the counters. The testbench failed, as it must, on release 1.4 for every
case (the unmapped register), and on release 1.5 for count_zero_many,
both with the earlier patch that placed ``DESC_DROPPED`` at 0x028 and let
its 16-bit count wrap to 4 and with the 16-bit revision that stops
(65,535). The model refuses a two-ends case whose
sizes put no two block ends in one beat (tried with K = 56).

The check of the shared beat failed on release 1.5's RTL at seed 1 with
two expectations edited by hand, the earlier block's fields in TB 3 of
size_40_two_ends and ``dec_tuser[1]`` cleared in TB 4 of
size_48_two_ends. Both cases failed on that beat alone, and both passed
with ``EXPECT=fail``. The cases were then regenerated and equal the
committed ones.

::

   TB 3 beat 15: got user 086 last 0 data 8710095f, expected user 00a last 0 data 8710095f, mask 3ffffffffff
   TB 4 beat 15: got user 186 last 1 data e3ff1ebf, expected user 184 last 1 data e3ff1ebf, mask 3ffffffffff
   0 passed, 2 failed, 0 open

In the model, a rule that keeps the earlier block's fields fails the new
model test of the shared beat.

7. Not run
==========

Release 1.5's routed netlists ran at seed 1 only, and not in the other
six settings. The checked shared beat ran on the second netlist only, and
not on any netlist built after it. The core reset was placed at one point of
one case, during the LLR beats of a dropped block, and a reset during
output, during a credit grant or in the first cycle of a dropped
descriptor was not tried. The wrap of a 32-bit counter cannot be reached
in simulation. The short block of llr_stale is meant to land on the first
bank of a sub-decoder with that sub-decoder's second block in the other
bank, and the bank it took was not read back. The testbench does not read
address 0x028, which the system testbench checks as unmapped. Block 0 of a
TB with filler, which can give fewer than 16 bits, was not combined with a
shared beat.
