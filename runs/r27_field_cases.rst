..
   ---------------------------------------------------------------------------
   r27_field_cases.rst : descriptor fields and LLR framing out of range
   ---------------------------------------------------------------------------

===================================================
R27 Descriptor-field and LLR-framing cases on 1.3
===================================================

1. Run
======

Release 1.3 takes two descriptor fields unchecked: the iteration budget
(code-block beat [17:13]) and the code-block count C (header [13:8]). The
model now writes 13 cases in which such a field, a size K outside the 188
sizes, an LLR block one beat short or long, or reserved bits set, are sent
between legal transport blocks (Test cases, section 6). The
pool testbench ``tests/unit/fields/`` runs them with the streams' own
``tlast``, random input gaps and random ``dec_tready``, and prints one row
per TB. The budget and count cases expect the fixed outcome: a budget of 0
taken as 1 and one of 17 to 31 as 16, and a header with C = 0 dropped with
its beats up to ``tlast``.

The cases were run in Verilator 5.046 on ``rtl/`` of commit 005a7bd, and on
a patched copy of it built for this run only, which limits the budget field
where the scheduler reads a code-block entry and drops a C = 0 descriptor in
the descriptor store. A build takes about 20 s, and the 13 cases run in
about 15 s. The default stimulus (seed 1, 20% input gaps, ``dec_tready``
high 70% of cycles) was repeated with five other settings, from no gaps
with ``dec_tready`` always high to 50% gaps with it high 30% of cycles, and
every case gave the same verdict in all six. The run script's lines and the
summaries of the main cases are in ``excerpts/r27_release.txt`` and
``excerpts/r27_patched.txt``. The testbench failed, as it must, on a copy
of a legal case with one expected bit inverted and on one with an expected
beat removed (an extra beat reported in the quiet period).

2. Results
==========

The following table gives the effect of each case on release 1.3 and its
verdict on the patched copy. Cycles are those of the default stimulus.

.. list-table::
   :header-rows: 1
   :widths: 16 34 32 18

   * - Case
     - Odd TB on release 1.3
     - Later TBs on release 1.3
     - Patched copy
   * - budget_zero
     - lone block runs 32 iterations and reports 0 (14 of 16 beats wrong);
       the credited block runs 48 (32, then 16 grants) and reports 16
     - exact, delayed: TB 4 ends at cycle 37,310 against 3,329, TB 10 at
       111,654 against 40,029
     - PASS
   * - budget_17
     - both blocks run 17 iterations and report 17; no grant
     - exact, delayed by 1,100 to 2,200 cycles
     - PASS
   * - budget_31
     - both blocks run 31 iterations and report 31; no grant
     - exact, delayed by up to 32,200 cycles
     - PASS
   * - count_zero
     - no output of its own, but TB 4 gives 62 beats in place of 16
     - TBs 5 to 8 lost, 13 of 21 descriptor beats taken, every LLR beat
       taken, pool hung and not idle; 4 failed assertions
       ``block_longer_than_window``
     - PASS
   * - count_zero_blocks
     - the same, TB 4 gives 46 beats
     - the same as count_zero
     - PASS
   * - size_0
     - no output, the pool hangs
     - TBs 4 to 8 lost, pool not idle; 1 failed assertion
       ``block_longer_than_window``
     - FAIL, the same
   * - size_41
     - 2 beats, 2 iterations, CRC flags 0
     - exact; 1 failed assertion ``queue_overflow`` of the extrinsic store
     - PASS
   * - size_6152
     - 193 beats, 2 iterations, CRC flags 0
     - exact; 6,109 failed assertions ``queue_overflow``
     - PASS
   * - size_8191
     - 256 beats, 2 iterations, CRC flags 0
     - every beat of TBs 4 to 8 wrong, pool not idle at the end; 8,148
       failed assertions ``queue_overflow``
     - FAIL, the same
   * - llr_short
     - 4 beats, decoded as if the missing entries were 0: 2 iterations
       where the whole block takes 3
     - exact
     - PASS
   * - llr_long
     - exact, the added beat has no effect
     - exact
     - PASS
   * - reserved_header
     - exact
     - exact
     - PASS
   * - reserved_block
     - exact
     - exact
     - PASS

The output bits of every budget case were compared with the model's decode
of the same block at a given number of iterations: the lone block with
field 0 equals it at 32 iterations, the credited block at 48, and the
blocks with fields 17 and 31 at 17 and 31. The summary of count_zero on
release 1.3 (``excerpts/r27_release.txt``):

::

   ERROR at cycle 407492: hang: no beat moved for 400000 cycles, 13 of 21 descriptor beats, 5921 of 5921 LLR beats and 149 of 550 output beats taken
   registers: STATUS 00000000 TB_COUNT 3 CB_COUNT 6 TB_CRC_FAIL 0 ITER_COUNT 8
   3    3    0       0/0        -/-                   0           -
   4    4    1       62/16      2/1                   47          6593
   5    5    2       0/127      -/1,1                 127         -

3. Causes
=========

The scheduler copies the budget field into the block command and into the
block table's allowance. A block stops on the budget when its five-bit
iteration count equals the allowance, so a field of 0 is met only when the
count wraps after 32 iterations. A credit is granted while the allowance is
below 16, which for a field of 0 gives 16 grants after the wrap, and the
count then reports 48 modulo 32. With 17 to 31 the block runs that many
iterations and every request is refused. Later TBs are only delayed.

The descriptor store marks a bank full on the ``tlast`` of a header with
C = 0, and the scheduler takes block index C - 1 = 63 as the last, so it
dispatches 64 code blocks from stale descriptor words. These take the LLR
beats of the TBs that follow, stale words of K = 16 or less fail the
feeder's assertion that a block is longer than one window, and the
descriptor store stays full, so both streams stay out of step until a core
reset.

Two probes harm later TBs. A block of K = 0 fails the same assertion, and
the pool never finishes it. For K = 8191 the scheduler computes the block's
reorder allocation, (K + 63) / 64 = 128 words, in a 7-bit field, which
gives 0, so the drained words land on the space of later blocks and the
reorder buffer never empties. This reading of the RTL was not confirmed inside the pool. The
other probes leave every later TB exact in all six settings, so release
1.3's behaviour, given in the next section, can stand as their outcome.

4. Probe outcomes
=================

The following table gives what release 1.3 does with each harmless probe,
as the cases now expect it.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Probe
     - Outcome on release 1.3
   * - K = 41, K = 6152
     - ceil(K / 32) beats with normal framing, the block runs its budget,
       its bits are unspecified, and ``dec_tuser[7]`` and ``[8]`` are 0.
       The extrinsic store's write queue overflows, an assertion in
       simulation only.
   * - one LLR beat short
     - normal framing; the block is decoded with the entries of the missing
       beat taken from the bank's tail registers, which a block's load does
       not clear. Here they held their reset value 0, so the result equals
       the model's with those entries at 0.
   * - one LLR beat long
     - the beat after ceil((K + 4) / 3) is ignored and the output is exact.
   * - reserved bits set
     - ignored in the header ([62:20]) and in code-block beats ([62:18]).

5. ECO patch
============

The ECO patch of commit 08dc7ef, ``eco/descriptor_fields.patch`` applied to
a copy of ``rtl/``, passes the three budget cases and count_zero but fails
count_zero_blocks (``excerpts/r27_eco_patch.txt``):

::

   FAIL count_zero_blocks: BENCH FAIL (341 errors), 0 RTL assertion failures
   4    4    1       63/16      2,3/1                 63          8745
   5    5    2       16/127     2/1,1                 127         8771
   extra output group 8: 95 beats, iterations -, last beat at cycle 16339

The patch leaves ``expect_header`` set while it drops beats, and drops a
beat when ``expect_header ? beat_empty : discarding`` holds. The first beat
after the C = 0 header is therefore judged as a header again, and its bits
13:8 (2, from K = 512) open a descriptor of two code blocks, so every later
TB is shifted and the pool hangs. With the condition
``discarding || (expect_header && beat_empty)`` on a copy, all five budget
and count cases pass. The layout ECO of the same commit was not simulated.

The patch and the layout script were corrected to that condition in the
next commit. On its patched copy (``make fields
RTL_DIR=build/tdec_pool_eco/rtl``) the five budget and count cases and the
six harmless probes pass, and size_0 and size_8191 fail as on release 1.3,
which ``signoff/pending`` lists as open (rows ``fields.size_0`` and
``fields.size_8191``):

::

   PASS count_zero_blocks: BENCH PASS, 0 RTL assertion failures
   OPEN size_0: BENCH FAIL (7 errors), 1 RTL assertion failures, first in fields_tb.dut.u_subdecoder_3.u_step_feeder.block_longer_than_window
   OPEN size_8191: BENCH FAIL (464 errors), 8148 RTL assertion failures, first in fields_tb.dut.u_subdecoder_3.u_extrinsic_store.g_macro[0].queue_overflow
   11 passed, 0 failed, 2 open

6. Not run
==========

The cases were not run on a netlist, since the testbench's file list was
not tried with one. K from 1 to 16 and from 8129 to 8190, which share the
two failure modes above, and a short block whose missing beat holds data
were not sent. The harm of K = 41 and 6152 rests on the six settings and
the one position of the probe in its case.
