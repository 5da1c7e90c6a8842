..
   ---------------------------------------------------------------------------
   design_review.rst : review findings against the plan, and their cover
   ---------------------------------------------------------------------------

=========================================
Glenwood-TDEC design review
=========================================

1. Scope
========

The plan was read against the requirements by readers who had no part in it.
Each finding below was shown with a worked case. The plan was corrected for
every finding before design work started, and each row names the test or run
that must pass before the finding is closed. A second reading of the corrected
plan found four more cases, listed in section 3.

2. Findings of the first review
===============================

The table gives each finding with its failing case, its severity, the fix and
the test or run that covers it. Test names are runs of the system testbench
(``+test=NAME``) unless stated otherwise.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 30 23

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R1
     - With ``dec_tready`` registered, a beat held while the MAC interface
       drops ready is lost or sent twice.
     - high
     - ``dec_tready`` drives only the load enable of a two-entry output
       buffer.
     - ``backpressure``: random ready, every beat checked once and in order.
   * - R2
     - Scan shift through the reset synchronizers and registered test
       controls clears the domain and corrupts the chains.
     - high
     - Clocks, resets, ``scan_en`` and ``test_mode`` fan out unregistered;
       each reset synchronizer passes its port reset in test mode.
     - Scan shift simulation through every chain on the final netlists;
       sign-off crossings in ``shift``.
   * - R3
     - The interleaved half read the systematic LLR at pi(k) from the
       single-port bank: 8,192 accesses in 6,164 cycles at K = 6144.
     - high
     - The natural half stores its extrinsic plus the systematic LLR in the
       two-port store; the interleaved half reads only parity 2 from the
       bank.
     - Iteration-time assertion at K = 6144 and K = 40; ``workload``
       throughput figure.
   * - R4
     - A read and a write to the same three-position word of a two-port
       macro in one cycle (55 of 188 sizes at W = 20) give undefined data.
     - high
     - Address compare; the read gets the macro and the write waits in a
       short queue (see S2). The wrapper asserts in simulation that no
       same-word access reaches the macro. The store keeps position p in
       field p[12:11] of word p[10:0], which leaves one same-word meeting
       over all sizes at W = 16 to 24 (K = 4800 at W = 22) and none at
       the chosen W = 16.
     - Wrapper assertion in every run; partition testbench at W = 22 with
       K = 4800, where the queue engages.
   * - R5
     - Reorder space taken at decode start stalled the pool at alternating
       iteration counts of 3 and 5 (0.394 bits per cycle).
     - high
     - Space is allotted at dispatch in code-block order and used when a
       block drains (refined by S1).
     - ``mixed`` with its throughput figure; ``heads`` with a 16-iteration
       and a K = 40 head block.
   * - R6
     - Two descriptor banks allowed two transport blocks in flight, so
       single-block transport blocks left two sub-decoders idle.
     - high
     - A bank is freed when its last code block is dispatched; an 8-entry
       context table indexed by a tag holds the per-transport-block state.
     - ``single`` with its throughput printed.
   * - R7
     - IR drop taken as an average from reset, on a non-filling instance
       and with the straps as supply pins, hid the virus-power drop.
     - high
     - The virus run prints its window; both levels take power over it; the
       partition's power comes from a filling instance; the twelve taps are
       the top's only supply pins.
     - Sign-off power and IR at both levels with the window and sources.
   * - R8
     - The grid generator lays TopMetal2 only east to west, leaving the
       north taps to reach the die centre through thin TopMetal1.
     - high
     - The top's grid script draws the north-south TopMetal2 straps and
       the margin bars as special wires.
     - IR check of the floorplanned top before placement, and at sign-off.
   * - R9
     - An insertion of 5.08 ns at nominal supply reaches 5.18 ns with 2%
       droop on the tree.
     - medium
     - Late-derated insertion held to 5.0 ns at nominal supply; a second
       figure scales each clock cell by its local drop, held to 5.1 ns.
     - Flat insertion script at every corner on the final netlists.
   * - R10
     - Advancing every SRAM clock by 0.5 ns used up the skew limit.
     - medium
     - Skew counts every register and SRAM clock pin; SRAM advance at most
       0.2 ns; SRAM input hold fixed with delay cells.
     - Flat skew figure at every corner.
   * - R11
     - Utilization set before scan replacement rose from 53% to 64%.
     - medium
     - The 53% starting figure is taken on the netlist with scan flops.
     - Floorplan check in CI on the placed partition.
   * - R12
     - A BIST start during traffic overwrote banks and buffers in use.
     - medium
     - BIST is accepted only while the pool is idle (refined by S4); MEN
       and BIST_MEN are held low around every BIST_EN change; pointers
       are cleared afterwards.
     - ``bist``: started idle (passes, traffic decodes afterwards) and
       started busy (PSLVERR, traffic unaffected).
   * - R13
     - After a core reset alone, the intake took the rest of an old block as
       a new one.
     - medium
     - LLR beats carry a code-block start flag and a tag; after a reset the
       intake drops beats until a transport-block start (refined by S3).
     - ``reset_core`` in mid-block and mid-descriptor.
   * - R14
     - The first APB access after a core reset, and after an APB reset, had
       no defined outcome.
     - medium
     - Accesses within four ``pclk`` cycles of the ``rst_n`` release may end
       with PSLVERR; the slave takes a transfer on PSEL and PENABLE
       together.
     - ``reset_core`` and ``reset_apb``, each with an access in the first
       cycle after the release.
   * - R15
     - The throughput figure counted the 24 stripped CRC bits and the
       start-up time.
     - medium
     - ``bench_decoded_bits_per_kcycle`` counts delivered bits over the
       window in which all four sub-decoders are busy.
     - ``workload``.

3. Findings of the second review
================================

The corrected plan was read again against the requirements. The table lists
the four cases found, in the same form.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 30 23

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - S1
     - The rule that protects only the oldest undrained block let five fast
       6144-bit blocks fill the reorder buffer behind a 2048-bit head block,
       leaving no room for the next oldest block (96 words), so the pool
       hung.
     - high
     - Each code block is given its address range at dispatch, in code-block
       order. It may drain only when that range ends within 512 words of the
       oldest unreleased word.
     - Reorder unit test with that sequence; ``heads``.
   * - S2
     - Forwarding the write data to a same-word read gives the engine the
       new field of the written position, not the old field of the position
       it reads, because the interleaver never reads the position it writes.
     - high
     - The read is given the macro and the colliding write waits in a small
       queue per macro, emptied in free write cycles and before the half
       ends. The queue depth is bounded over all 188 sizes.
     - Wrapper assertion; queue-overflow assertion; queue bound script over
       all 188 sizes and W = 16 to 24 (depth 1 of 2); partition testbench
       at W = 22; the collision case of ``mixed`` at W = 16, where the
       drain of a 6144-bit block meets the next block's first natural half
       2048 positions further on.
   * - S3
     - After a core reset in a two-block transport block, the LLR stream
       restarts on its second code block while the descriptor stream
       restarts on the next transport block.
     - medium
     - Bit 55 of each LLR beat marks a transport-block start. After a reset
       the intake waits for a transport-block start on both streams,
       compares the tags and discards the older transport block until they
       match.
     - ``reset_core`` with a reset inside a two-block transport block.
   * - S4
     - BIST started while a descriptor was part-received passed the idle
       test and destroyed the descriptor.
     - medium
     - A start request first lowers both ``tready`` outputs and is accepted
       only when the skid buffers and the descriptor store are empty and no
       packet is part-received; otherwise PSLVERR and normal operation
       resumes.
     - ``bist`` with a start while a descriptor is part-received.

4. Further findings
===================

Findings raised after the second review are listed in the same form.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 30 23

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - V7
     - A full iteration takes 2(K + W + max(W, Wl + 3) + 9) cycles, plus
       8 cycles of control between its halves, against the specification's
       2(K + W): 12,384 against 12,320 at K = 6144 and 170 against 112 at
       K = 40, with W = 16.
     - medium
     - Not taken into the RTL. Each half was started beside the last two
       periods of the half before, with a second engine context, the
       interleaved half started before the stop check and dropped if it
       passes, and every read of a position still to be written held until
       its write. This is bit-exact but meets 2(K + W) at 131 of the 188
       sizes only (12,296 at K = 6144), because a read in the first window
       can wait up to 70 cycles for a write of the last one. The 57 sizes
       missed lie from K = 40 to K = 3136, the worst being 238 against 192
       at K = 80. It would add about 150 flops to the frozen partition. The
       deviation of section 12.1 of the specification stays open.
     - ``python3 model/overlap_schedule.py`` over the 188 sizes at W = 16,
       schedule and data replay (PASS). Unchecked reads change the result
       at 114 sizes. Its present schedule gives the store read and write
       cycles of a trace of the partition testbench (cases ``small``,
       ``large`` and ``mixed``) at W = 16.

   * - V9
     - The same deviation, third attempt (run R25): halves overlapped as in
       V7, with each pending read taken by the rule of section 3.9 of the
       specification instead of held.
     - medium
     - Not taken into the RTL. It meets 2(K + W) at all 188 sizes at
       W = 16, 20 and 24 (101 cycles against 112 at K = 40) and fits the
       cell ceiling, but at K = 40 it reads 15 or 16 positions of every
       half by the rule and fails 245 of 2,000 blocks at 2.25 dB against
       the present schedule's 14, with 3.21 iterations against 1.61. At
       K = 6144 no read is pending and the results are the same. The
       deviation of section 12.1 of the specification stays listed in
       ``signoff/pending`` after three attempts.
     - ``python3 model/pending_schedule.py`` (cycles at three window
       lengths, store replay against the rule decoder, PASS) and
       ``python3 model/schedule_quality.py`` (fails the decision rule at
       K = 40). The review of section 6 covers its text.

5. Mutant survivors
===================

Sign-off judges its mutants by the pool testbench alone, at the pool's
ports and without the RTL's assertions. The release sign-off R22 left eight
survivors, five of the partition's draw and three of the pool's, which
section 2.2 of the README and run record R11 found unobservable at the
pool's ports. Each is now repeated in ``tests/survivors/`` as a patch that
makes the change of the draw at its place, and in its instance where a
generate index tells the instances apart (survivors 0 and 19 by macro, 20
by bank). The pool's survivors 20, 99 and 105 sit in one instance of a
module, and their tests hold a single instance of it (the descriptor
march's parameters for 99).

``make survivors`` applies each patch to a copy of the RTL in the build
folder, runs the test of the table there and requires it to fail, and runs
the same test on the unchanged RTL and requires it to pass. No survivor was
left to an equivalence proof. The table gives each survivor with the first
failing line of its test in ``make survivors`` at commit 3c6abed, in which
all eight tests passed on the RTL and all eight mutants were killed.

.. list-table::
   :header-rows: 1
   :widths: 9 19 24 24 24

   * - Survivor
     - Place
     - Change
     - Test
     - Result
   * - partition 0
     - ``extrinsic_store.sv:117``, ``g_macro[0].write_collides``
     - read address bit 6 stuck at 1 in macro 0's same-word compare
     - ``extrinsic_store_tb``: random reads and writes meeting on one word,
       ``write_idle`` and read data against the queue rule of the
       interface specification, section 8
     - killed: ``Assertion failed in ... u_ext0.same_word_access``. With
       assertions off the bench's own check fails (``write_idle 1, queues
       hold 1 and 0 writes``).
   * - partition 19
     - ``extrinsic_store.sv:121``, ``g_macro[1].queue_pop``
     - ``!write_direct`` stuck at 1, so macro 1's queue pops beside a direct
       write and loses its entry
     - ``extrinsic_store_tb``
     - killed: ``write_idle 1, queues hold 0 and 1 writes``
   * - partition 7
     - ``step_feeder.sv:211``, ``tail_index``
     - bit 1 of the next tail index at 0 in every cycle without a window
       start or a data step
     - ``step_feeder_tb``: one feeder with a ready engine and one with an
       engine that takes a step in 45% of the cycles must give the same
       K + 3 steps
     - killed: ``K 30: 33 and 31 steps taken, 33 expected``
   * - partition 13
     - ``result_writer.sv:79``, ``value_saturated``
     - low saturation constant -255 instead of -256
     - ``result_writer_tb``: stored field and decisions against a model,
       with extrinsic values at both ends of their range
     - killed: ``write of 11 field 301, expected 11 field 300``
   * - partition 96
     - ``subdecoder_control.sv:102``, ``bank_length``
     - ``command_valid`` stuck at 1, so the loading bank's length follows
       the command fields in every cycle
     - partition testbench, case ``small``, which now drives random command
       fields between its commands, as the pool's shared fields can carry
       (interface specification, section 7.1)
     - killed: ``Assertion failed in ... g_macro[0].queue_overflow``. With
       assertions off the bench reports wrong iteration counts and hard
       decisions.
   * - pool 20
     - ``llr_buffer.sv:137``, ``u_subdecoder_0.u_llr_buffer.bank_address``
       bit 17
     - bank 1 address bit 6 inverted at every functional access
     - ``llr_buffer_tb``: blocks loaded into both banks, read back through
       the functional port and through the BIST port at the address of each
       word
     - killed: ``bank 1 address 0 holds 003002096091bb0f through the BIST
       port, word 0 loaded 11994542165df1``
   * - pool 99
     - ``march_test.sv:171``, ``u_mbist_controller.u_desc_march.wait_count``
     - bit 0 of the next wait count at 0 on each address step, so the
       drain before BIST_EN falls takes three cycles instead of four
     - ``march_test_tb``: the descriptor march on the kit's 64x64 models,
       busy for exactly 10 x 64 x 7 + 7 cycles and BIST_EN for two fewer,
       and a fault seen only by the last read
     - killed: ``busy for 4486 cycles, 4487 expected``
   * - pool 105
     - ``siso_engine.sv:352``, ``u_subdecoder_1.u_siso_engine.bwd_address_q``
     - ``advance`` stuck at 1, so the alpha read address moves on during an
       input stall
     - engine unit testbench at W = 16, whose input stalls at random (it
       killed the mutant without a change)
     - killed: ``MISMATCH K=40 W=16 step 12: llr 39, expected 50``

The tests run outside sign-off, so its mutant score is unchanged, and the
survivors stay unseen at the pool's ports. There the store's writes
alternate between its two macros, so a queued write always leaves in the
next cycle, and the step feeder's queue never fills, so the tail steps
always issue in the three cycles after the last window begins (R11). The
low saturation value moves the a-posteriori LLR and the next half's input
by the same step, which leaves the extrinsic value as it was (R11). The
scheduler holds the command fields between dispatches, so survivor 96
would show at the ports only when a partition's other bank is still
waiting, loaded, as a third block finishes loading, which needs a block
that is released while the drain before it runs on. No pool run was made
for that case. A bank address bit
inverted at every access changes only where a word is kept, and the
descriptor march ends 31,360 cycles before the reorder buffer's march,
which sets the pool's BIST time together with the partitions. Why no pool
run stalls the engine in its backward output was not analysed. Three of the
tests hold the RTL to behaviour that no port shows: the store's
``write_idle`` in each cycle, the address of each LLR word in its macro and
the march's exact length.

The check was seen to fail once on a bad input. ``make survivors
SURVIVOR="partition_13_low_saturation blocks step_feeder_tb"`` pairs the
saturation mutant with the step feeder's bench, which cannot see it, and
ends with ``SURVIVED partition_13_low_saturation: blocks:step_feeder_tb
passes on it`` and a failed make.

6. Review of the overlapped schedule
====================================

The review of section 3.9 was kept apart from its writing and from its
model: the section was read against the requirements and sections 2 and 3
alone. Each case was worked cycle by cycle at K = 40, 48 and 56 and at
W = 16 to 24, with a short replay of the text's timing rules over the 188
sizes, which is not kept in the repository. The table lists the faults found. The schedule is not in the RTL,
so each fix was made in the text of section 3.9 (P1 to P8) or of sections
3.3 and 3.4 (P9, P10), and each cover names the test that the RTL would
need. The model was written from the first text, and its quality run was
repeated with the fix of P5, which changed no decision: at K = 40 and
2.25 dB, 245 blocks still fail, with 3.21 iterations.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 30 23

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - P1
     - At K = 48 and W = 16 the younger half's first backward period waits
       8 cycles for the stop check while the older half's last six fetches
       are still in the output pipeline. A stall of the whole schedule, as
       section 3.3 has it, freezes them, so the check never comes. A next
       block's first natural half that waits for the drain freezes the
       older half in the same way.
     - high
     - Each half stalls only its own issue and period counter, and the
       older half's recursions and write path run on. A block's first
       natural half does not overlap the block before.
     - Model of two contexts with every stated wait, for deadlock;
       partition testbench at K = 48, two iterations; system run with a
       block that ends on its budget followed by another.
   * - P2
     - At K = 40 with a budget of one and a failing check, a speculative
       interleaved half writes its decisions from cycle 87. If the extra
       iteration is refused, the drain sends them instead of the natural
       half's.
     - medium
     - At i = N the interleaved half starts only after the check and the
       answer to the request.
     - Partition testbench, K = 40, budget 1, LLRs that never converge,
       request refused; output equal to the model's natural decisions.
   * - P3
     - At K = 40 a half dropped on a passing check leaves 32 entries in the
       pending table, which no write clears, and a core reset in the
       shared periods does the same. Later blocks see false pending
       positions.
     - medium
     - Entries carry their half's tag. A drop and a core reset clear the
       half's entries and its window-top queue entries.
     - Partition testbench: a block that passes at iteration 2, then a
       block compared with the model; an assertion that the table is empty
       at each block start; a reset in the shared periods.
   * - P4
     - The first natural half reads no store, so it made no table entries.
       At K = 40 the interleaved half reads position 36 in cycle 48, and
       the natural write lands in cycle 74: it took the previous block's
       value.
     - medium
     - An entry is made when a step is issued, whether or not it reads the
       store.
     - Partition testbench with the store preloaded with a marker that
       must never reach the engine.
   * - P5
     - At K = 40, 15 natural reads of every iteration are pending, so the
       agreement check failed in every iteration, at 95 of 188 sizes at
       W = 16.
     - medium
     - A pending hard decision is compared when the older half's write of
       it arrives.
     - Model count of pending natural reads at every size; system run in
       which a K = 40 block with stable wrong decisions stops before its
       budget.
   * - P6
     - At K = 40 and W = 24 the interleaved half's first read comes 48
       cycles after the decode start, within the 2W + 4 = 52 cycles that
       the interleaver may take for its constants.
     - low
     - The interleaved half waits until the constants are ready.
     - Interleaver testbench at K = 40 at W = 20 and 24.
   * - P7
     - The bank read in place of a pending store read needs the word
       floor(pi(k) / 3) and the field pi(k) mod 3 (position 36 is word 12,
       field 0), and section 3.6 divides no address by three.
     - low
     - pi(k) is carried as a word and a field through its recursion.
     - Feeder testbench of the bank address for every k at K = 40 and
       K = 6144 against the model.
   * - P8
     - The pending table had no size and no rule for a full table. It
       holds up to 50 entries at W = 16 and 66 at W = 24 (K = 6144),
       counted from the issue of each step to its write.
     - low
     - Sized at those figures and counted in the cell estimate. The
       issuing half stalls when the table is full. The model, which makes
       an entry at a step's first issue, counts at most 42 at W = 16 and
       58 at W = 24 over the 188 sizes.
     - Model maximum; an assertion on a full table in the RTL.
   * - P9
     - The floor of section 3.4 counted from the last read and took one
       read a cycle. At W = 24 and K = 56 its bound fell within K + W,
       although no schedule without overlap meets it there, and the
       overlap was given for W = 16 only.
     - low
     - The floor counts from the first a-posteriori value, which needs
       min(W, (K + 2) / 2) cycles however many reads a cycle the memories
       give, and the overlap is given at each window length.
     - None, a change of the text.
   * - P10
     - Section 3.3 said that the backward recursion reads an input slot in
       the cycle in which the input refills it. Slot p mod 3 is written in
       period p and read backward in period p + 2.
     - low
     - Text corrected. The alpha buffer's reversal, which the text gave
       the same reason, was checked against the engine's RTL and stands.
     - None, a change of the text.

7. Findings of the release 1.3 read-through
===========================================

The released RTL of the pool was read against section 3.2 of the interface
specification, field by field, and every value of each field's width was
then sent in mid-traffic between legal transport blocks (run R27). X1 and
X2 were found by reading; X3 and X4 by the probes. X1 and X2 are fixed in
release 1.4 by the ECO of the pool on its spare cells. X3 and X4 needed a
range check of K and a way to drop a block, which the spare cells near the
scheduler cannot make. Release 1.5 drops such a descriptor with its LLR
blocks (interface section 3.2) by an all-layer ECO of the pool. The probes
of run R31 on release 1.4 found X5 to X7, which the same drop covers, and
X9, and the read-through of section 3.3 against the smallest legal block
found X8, which the cases of R31 then showed on both releases.
Simulation of release 1.5's RTL with a descriptor-first source and with
``STATUS`` reads while the intake held a descriptor found X10 and X11,
which release 1.6 fixes in its RTL and a new layout of the pool.
The cases run with ``make fields``, on a netlist with ``make
fields-netlist``, and ``make fields-findings`` shows each finding's cases
failing on the release before its fix and passing on the fixed one.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 30 23

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - X1
     - A code block of random LLRs with a budget field of 0 runs 32
       iterations and reports 0, and with credits 48 and reports 16. With
       a field of 17 or 31 it runs and reports that many, past the 16 a
       block that the requirements allow.
     - high
     - Release 1.4: the scheduler takes a field of 0 as 1 and one of 17 to
       31 as 16 before the block command and the block table, so credit
       grants still end at 16.
     - Cases budget_zero, budget_17, budget_31 (fail on release 1.3,
       pass on the ECO's RTL and netlist).
   * - X2
     - A descriptor with C = 0 makes the scheduler dispatch 64 code blocks
       from stale descriptor words, which take the LLR beats of the
       transport blocks after it. Both streams stay out of step and the
       pool hangs until a core reset.
     - high
     - Release 1.4: the descriptor store pops a header with C = 0 and the
       beats after it up to ``desc_tlast`` without filling a bank, so no
       block is dispatched and no LLR beat is taken.
     - Cases count_zero and count_zero_blocks (fail on release 1.3, pass
       on the ECO's RTL and netlist).
   * - X3
     - A code block with K = 0 or K = 16 fails the step feeder's
       assertion that a block is longer than one window, never ends, and
       every later transport block is lost.
     - high
     - Release 1.5: the descriptor store marks a bank whose block has K
       below 40, and the scheduler sends that descriptor's blocks to a drop
       route of the LLR crossbar, which takes and discards their beats.
       ``DESC_DROPPED`` counts it.
     - Cases size_0, size_16, size_39 and their first and middle variants
       (fail on release 1.4, pass on release 1.5's RTL and routed netlist,
       run R33); size_40 passes on both.
   * - X4
     - A code block with K = 8129 or 8191 needs 128 words of the reorder
       buffer, which the scheduler's 7-bit word count takes as 0, so every
       later transport block is decoded wrong and the pool does not return
       to idle.
     - high
     - Release 1.5: as X3 for K above 6144.
     - Cases size_6145, size_8129, size_8191 and variants (fail on release
       1.4, pass on release 1.5's RTL and routed netlist, run R33);
       size_6144 passes on both.
   * - X5
     - With C > 1, a code block with K from 17 to 23 wraps the output
       reassembly's count of bits to keep (K - 24), so its transport block
       gives 287 beats and every later one is wrong. Release 1.4's
       interface said such a block harmed nothing.
     - high
     - Release 1.5: dropped with every K below 40 (X3).
     - Cases size_16_first, size_16_middle, size_17_first and
       size_17_middle.
   * - X6
     - With C > 1, a filler F of K0 - 24 or more leaves code block 0 no
       payload, and the pool hangs with every later transport block lost.
     - high
     - Release 1.5: the descriptor store compares F with the first block's
       K and drops the descriptor.
     - Cases filler_over_many and filler_equal_many. With F = K0 - 24
       (filler_edge_many) release 1.4 harmed only the block's own transport
       block, which release 1.5 drops.
   * - X7
     - A descriptor whose ``desc_tlast`` comes one beat early takes its
       last block's words from the bank's stale entries and the stray beat
       as the next header, so the pool hangs (C = 3) or every later
       transport block is wrong (tlast on the header).
     - high
     - Release 1.5: a beat where a header is due without the header flag
       is discarded alone, and a descriptor whose beats up to tlast are not
       C is dropped.
     - Cases tlast_early and tlast_early_header; tlast_late, tlast_late_one
       and flag_block are dropped by release 1.5 and harmed nothing on 1.4.
   * - X8
     - Section 3.3 of the interface said that with C > 1 every code block
       gives at least 32 output bits, so that two block ends never share a
       beat. A legal block of K = 40 or 48 gives 16 or 24, so two ends fall
       on one beat. That beat reports only the later block in
       ``dec_tuser[7:1]``, so a failed CRC24B of the earlier block does not
       reach the port. Data, ``dec_tlast``, the counters and every later
       transport block are exact, on releases 1.4 and 1.5.
     - medium
     - None. Section 3.3 now states the outcome. Keeping both ends would
       need a second status field in output reassembly, and a rule of K of
       56 or more for C > 1 would still leave block 0 with a large filler.
     - Cases size_40_two_ends and size_48_two_ends (run R31), which check
       every bit but ``dec_tuser[7:1]`` of the shared beat and print it.
   * - X9
     - A code block with K = 41, which is not one of the 188 sizes, makes
       one extrinsic write queue of its sub-decoder overflow (assertion
       ``queue_overflow``), so an extrinsic value is lost. Its decoded bits
       are unspecified for such a K (interface section 3.2) and every later
       transport block is exact, on releases 1.4 and 1.5.
     - low
     - None: the sub-decoder lies in the partition, which stays as
       released, and a check of K against the 188 sizes is more logic than
       a block whose bits are unspecified warrants. Other sizes outside the
       table were not swept.
     - Case size_41 (run R31) passes its checks with the assertion logged.
   * - X10
     - After power-up or a core reset, a source that presents a transport
       block's LLR blocks only once its descriptor's ``desc_tlast`` beat has
       been taken hangs for C from 3 to 63. The intake held descriptor beats
       in its three-entry skid buffer until an LLR beat with the
       transport-block start stood at the other head, so ``desc_tready``
       stayed low after the header and two code-block beats, for good.
     - high
     - Release 1.6: from the first header on, descriptors pass to the
       descriptor store, nothing is dispatched until the LLR head's tag
       matches the oldest stored descriptor, and the older transport block
       is discarded from the store or the LLR stream (interface section
       5.3).
     - Cases intake_first_3 and intake_first_63 (power-up),
       intake_reset_3 and intake_reset_63 (core reset in mid-traffic): fail
       on release 1.5's RTL, pass on release 1.6's RTL and routed netlist.
   * - X11
     - ``STATUS[0]`` reads 1 while the intake holds a descriptor: a lone
       header of a C = 3 descriptor after an idle pool, and a whole
       descriptor waiting while the intake matches the streams after a core
       reset, some 350 cycles before its block is delivered.
     - medium
     - Release 1.6: the pool's idle state includes the intake's (port
       registers, skid buffers and descriptor store), which only the BIST
       start read before.
     - Cases intake_status_header and intake_status_reset: fail on release
       1.5's RTL, pass on release 1.6's RTL and routed netlist.
