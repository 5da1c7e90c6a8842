..
   ---------------------------------------------------------------------------
   r25_third_schedule.rst : overlapped halves under a pending-read rule
   ---------------------------------------------------------------------------

==================================================
R25 Third schedule for the iteration length
==================================================

1. Run
======

A full iteration takes 2(K + W + max(W, W_last + 3) + 9) + 8 cycles against
the specification's estimate of 2(K + W): 12,384 against 12,320 at
K = 6144 and 170 against 112 at K = 40, at W = 16. R01 (the descending
feed) and finding V7 of the design review (halves overlapped, pending
reads held) missed it. The floor derived in section 3.4 of the
specification shows that no half can end within K + W unless it overlaps
the next, so the third attempt overlaps the halves as V7 does and takes a
read of a still-pending position by a rule instead of holding it: A = 0 in
the natural half, and the systematic LLR from the bank in the interleaved
half (section 3.9). Variant P0 never holds; P1 holds while a budget of
half the P0 iteration's slack lasts, 5 to 12 cycles a half at W = 16.

The model was run at commit ed281cd, on 8 processes:

.. list-table::
   :header-rows: 1
   :widths: 52 14 34

   * - Command (in ``model/``)
     - Time
     - Result
   * - ``python3 pending_schedule.py --jobs 8``
     - 1 min 3 s
     - PASS: cycles at W = 16, 20 and 24, store replay of 66 blocks
   * - ``python3 schedule_quality.py --size 40``
     - 2 min 8 s
     - exit 1, the decision rule missed at all three points
   * - ``python3 schedule_quality.py --size 6144``
     - 11 min 57 s
     - PASS
   * - ``python3 schedule_quality.py --size 40 --captured-agreement``
     - 1 min 58 s
     - exit 1, the same misses
   * - ``python3 overlap_schedule.py --jobs 8``, before and after the hooks
     - 1 min 7 s
     - byte-identical output, 131 of 188 sizes

The replay check failed, as it must, with a rule value off by one
(``--rule-offset 1``, 48 FAIL lines) and with a feeder that ignores pending
reads, and ``make model`` failed its new test with the bank's d0 and d1
fields swapped.

2. Cycles
=========

Both variants meet the estimate at every size and window length, and no
read takes a stale value outside the rule. The table gives the sweep over
the 188 sizes, 7 halves a size, cycles between the starts of natural
halves.

.. list-table::
   :header-rows: 1
   :widths: 8 12 18 20 22 20

   * - W
     - Schedule
     - Sizes within 2(K + W)
     - Excess (cycles)
     - Sizes with rule reads
     - Most rule reads a half
   * - 16
     - V7
     - 131
     - -24 to +46
     - -
     - -
   * - 16
     - P0
     - 188
     - -24 to -11
     - 116
     - 19
   * - 16
     - P1
     - 188
     - -24 to 0
     - 86
     - 15
   * - 20
     - P0
     - 188
     - -32 to -6
     - 121
     - 28
   * - 24
     - P0
     - 188
     - -40 to -10
     - 132
     - 32

At K = 40 an iteration takes 101 cycles (P0) or 102 (P1) against 112. In
P0, 15 of the 40 reads of every natural half and 16 of every interleaved
half fall under the rule, and in P1 15 and 13. Above
K = 512 a half has at most three such reads, and the largest size with any
at W = 16 is 5696. A bank read in place of a pending store read
costs at most 7 cycles a half, and the write queue never needs more than
its two entries.

3. Quality
==========

The points were chosen by runs of the present schedule alone, where it
fails about half, a tenth and a hundredth of the blocks (2% at K = 6144).
Every block carries random data with CRC24B, every schedule decodes the
same blocks, and the budget is 16 iterations. The table gives failed
blocks and mean iterations.

.. list-table::
   :header-rows: 1
   :widths: 10 12 10 20 20 20

   * - K
     - Eb/N0 (dB)
     - Blocks
     - Present
     - P0
     - P1
   * - 40
     - -0.50
     - 2,000
     - 1,030, 9.51
     - 1,566, 13.00
     - 1,546, 12.91
   * - 40
     - 1.00
     - 2,000
     - 256, 3.83
     - 832, 7.73
     - 794, 7.48
   * - 40
     - 2.25
     - 2,000
     - 14, 1.61
     - 245, 3.21
     - 226, 3.09
   * - 6144
     - 0.18
     - 200
     - 111, 14.13
     - the same
     - the same
   * - 6144
     - 0.33
     - 200
     - 24, 10.24
     - the same
     - the same
   * - 6144
     - 0.50
     - 200
     - 4, 7.21
     - the same
     - the same

The rule allows 21 failed blocks and 1.642 iterations at K = 40 and
2.25 dB. Taking a pending hard decision when its write arrives (the fix of
finding P5, ``--captured-agreement``) left P0 at 1,566 and 12.97, 833 and
7.69, and 245 and 3.21 at the three points, and P1 at 1,547 and 12.86, 795
and 7.43, and 227 and 3.09 (run again at commit 390bfa1 in 2 min 9 s, with
the same blocks). Extra points at K = 104 (1,000 blocks) also miss the
rule, by 11, 3 and 1 failed blocks and 5 to 8% more iterations, and points
at K = 512 pass. These were not part of the decision, and their command
lines and outputs were not kept.

4. Decision
===========

The schedule meets the cycles at all 188 sizes, needs no macro, and adds
an estimated 2,450 cells (P0) or 2,540 (P1), about 24,200 in the partition
against 33,000. The estimate takes the pending table and the bank fetch
path from small blocks synthesized for the purpose outside the repository,
whose sources and logs were not kept, and the second engine context from
V7's 150 flops. The model counts at most 42 steps issued and not yet
written at W = 16 (50 at W = 20, 58 at W = 24; ``pending_schedule.py`` at
commit 390bfa1), within the table of 50 entries (66 at W = 24) that the
estimate sizes. It fails the quality
rule at every point at K = 40, so it is not taken, and the RTL is
unchanged. With three different attempts made, the iteration length stays
listed in ``signoff/pending`` with its figure. The review of section 3.9
(design review, section 6) found ten faults in its text, all fixed there,
none of which changes this result.

Not run: the replay and the quality runs at W = 20 and 24, the fixes of
findings P1 to P4 and P6 to P8 in the model, and any RTL.
