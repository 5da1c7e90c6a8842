..
   ---------------------------------------------------------------------------
   r26_release.rst : release 1.3, the IR maps before and after
   ---------------------------------------------------------------------------

=====================================================
R26 Release sign-off 1.3 and the IR maps before/after
=====================================================

1. Runs
=======

Release 1.3 keeps the layout of release 1.2, since the third schedule of
run R25 was not taken. Its commits add the floor derivation and the third
schedule to the specification, the iteration time to ``signoff/pending``,
the partition testbench's case ``iteration`` and the stage that draws the
layout before the hot-spot work (``make ir-before``). This record holds:

- a first release run of commit 41a3185, stopped when its machine was shut
  down during the pool's sign-off. Its partition ended SIGNOFF PASS (30
  passed); its final DEF, netlist and parasitics of both levels compared
  byte-identical with R24's build, and its ``make ir-before`` gave the
  figures of section 4. Its build and logs were lost with the machine, so
  none of this can be shown here;
- the release sign-off: a clean clone of commit a42d3a2 in an empty
  build folder ran ``make signoff SIGNOFF_FLAGS=--release`` from the RTL to
  GDS and views, the partition's power on each instance's activity, the
  whole sign-off of both levels at the release bars and the own checks,
  from 12:45 to 13:45 with exit status 0;
- on that build, ``make ir-before`` (8 min 34 s, exit status 0), then
  ``make ir-maps`` and ``make pictures``. Both stopped at first on the new
  machine's Python, which lacked matplotlib; with it installed, both ran
  with exit status 0. The routed pictures and spare maps came out
  byte-identical to R24's, and the four IR maps are new.

2. Release sign-off
===================

The verdicts (``excerpts/r26_signoff_tdec_subdecoder.txt``,
``excerpts/r26_signoff_tdec_pool.txt``, ``excerpts/r26_own_checks.txt``;
the items of the size, slack, power, IR, goal and mutant checks, the
instances' power runs and the floorplan check's utilization are in
``excerpts/r26_report_items.txt``):

::

   SIGNOFF PASS tdec_subdecoder: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS tdec_pool: 31 passed; not applicable: frozen, rebuilt, faults
   flat_timing: PASS, 27 items, 0 failed, 0 open
   model_timing: PASS, 48 items, 0 failed, 0 open
   macro_power: PASS, pool entry for tdec_subdecoder 32.230 mW from build/signoff/tdec_subdecoder_power.toml, 4 power runs

The lock check has three items at each level where R24 had two: the
comparison of ``signoff/pending``, which now holds the row
``iteration_time``. Sign-off leaves a key without a colon to the project
and passes with it.

Every check of both levels gives the same items and figures as R24's
release run, the lock check apart, and the record check of both levels
passed (20 and 21 items), so the layout is that of release 1.2. The own
checks all passed with the same figures as R24: scan shift through all 24
chains with no spare flop on a chain, four-state start-up on RTL and
netlists, flat timing (setup +0.964 ns, hold +0.061 ns at the fast corner
in shift, insertion 3.990 ns and 4.012 ns with droop, skew 0.327 ns), the
timing views against flat timing, the floorplan and scan targets of both
levels with the spare groups, the pool's IR sources against its taps, and
the derived power entry of 32.230 mW from the four instances' runs (32.23,
31.51, 30.92 and 30.46 mW). The run took 60 minutes, against 73 for R24.

3. The schedule, before and after
=================================

The third schedule was modelled, reviewed and judged by the decision rule
(run R25), and not taken: release 1.3 runs the schedule of release 1.2.
The table gives the present schedule as built and signed off in this run,
and the third schedule as far as its model reaches; a figure that needs
RTL and layout of the third schedule does not exist, since neither was
made.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Release 1.2 (R24)
     - Release 1.3 (R26), as built
     - Third schedule P0 (R25 model)
   * - Cycles per full iteration, K = 40
     - 170
     - 170 (bench: 166)
     - 101
   * - Cycles per full iteration, K = 1,024
     - 2,144
     - 2,144 (bench: 2,140)
     - 2,056
   * - Cycles per full iteration, K = 6,144
     - 12,384
     - 12,384 (bench: 12,380)
     - 12,296
   * - Estimate 2(K + W) at K = 40, 1,024, 6,144
     - 112, 2,080, 12,320
     - 112, 2,080, 12,320
     - 112, 2,080, 12,320
   * - Cells of the partition (ceiling 33,000)
     - 21,720
     - 21,720
     - about 24,200 (estimate, 2,450 added)
   * - Partition setup (recovery) and hold slack
     - +0.922, +0.113 ns
     - +0.922, +0.113 ns
     - not built
   * - Pool setup and hold slack
     - +1.698, +0.073 ns
     - +1.698, +0.073 ns
     - not built
   * - Partition power, worst instance; pool power
     - 32.23 mW; 143.40 mW
     - 32.23 mW; 143.40 mW
     - not built
   * - IR drop at the pool, VDD and VSS
     - 0.335%, 0.212%
     - 0.335%, 0.212%
     - not built
   * - Decoded bits per 1,000 cycles
     - 564.5
     - 564.5
     - not built
   * - Power-virus run length (cycles)
     - 19,190
     - 19,190
     - not built
   * - Failed blocks and mean iterations, K = 40 at 2.25 dB (2,000 blocks,
       model runs of R25)
     - 14, 1.61 (present schedule)
     - 14, 1.61 (present schedule)
     - 245, 3.21

The cycles of the present schedule are the formula's, counted from the
start of one natural half to the next; the partition testbench's case
``iteration`` counts from the natural half's first read to the
interleaved half's end and gives 4 cycles fewer (commit a42d3a2, run with
``CASES=iteration`` of ``tests/unit/subdecoder/run.sh``,
``excerpts/r26_iteration_case.txt``). The third
schedule's cycles are its model's, start to start.

4. IR maps before and after
===========================

``make ir-before`` takes each level's final database, removes the local
straps of the hot-spot work from the grid, and puts the clock buffers that
the tree stage spread back where the tree builder placed them, keeping
their routed nets through Metal1 bridges; it then runs sign-off's power
and IR checks on that layout with the release run's virus activity and,
at the pool, the same partition entry of 32.230 mW. It took 9 TopMetal1
and 13 Metal5 strap pieces with 2,515 vias out of the partition and 160
TopMetal1 and 21 Metal5 pieces with 20,385 vias out of the pool, and put
44 and 427 clock buffers back. Some of the pool's lines
(``build/tdec_pool/ir_before/ir_before.log``, both levels in
``excerpts/r26_ir_before.txt``):

::

   ir_before: local straps VDD TopMetal1 80 shapes, 88452.0 um2
   ir_before: local straps VDD vias 10195
   ir_before: 427 clock buffers back in place, furthest 39.8 um (clkbuf_12_2__f_clock_hub_net_0)
   ir_before: 843 Metal1 bridges on 644 nets, 10165.2 um

The table gives sign-off's figures at 1.0 times the virus power. The
bridges add 0.03 mW to the partition (32.262 against 32.230 mW) and to the
pool's own logic, whose total is 143.432 against 143.405 mW with the
partitions counted at the same entry.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Level, rail
     - Before (``make ir-before``)
     - After (release sign-off)
   * - Partition, VDD
     - 0.593 mV (0.055%) at ``_19069_`` (1423, 113 um)
     - 0.356 mV (0.033%) at a clock leaf buffer (368, 416 um)
   * - Partition, VSS
     - 0.730 mV (0.068%) at ``_24560_`` (1457, 110 um)
     - 0.341 mV (0.032%) at a clock buffer (568, 768 um)
   * - Pool, VDD
     - 3.91 mV (0.362%) at a clock leaf buffer (949, 1940 um)
     - 3.62 mV (0.335%) at a clock buffer (2535, 1750 um)
   * - Pool, VSS
     - 2.66 mV (0.246%) at a clock buffer (1643, 1701 um)
     - 2.29 mV (0.212%) at a hold buffer (4, 1776 um)

``make ir-maps`` draws both states of each level at 1.25 times the virus
power on one colour scale (``doc/images/LEVEL_ir_before.png``,
``LEVEL_ir_after.png``, figures in ``excerpts/r26_ir_before.txt``): the
partition's peaks fall from 0.74 and 0.91 mV
to 0.45 and 0.43 mV, and the pool's from 4.89 and 3.33 mV to 4.53 and
2.86 mV. The partition's hot spot in the dock, east of the extrinsic
macros, is gone; the pool's drop is mostly that of its grid to the taps,
which the local straps change little (mean 4.30 against 4.27 mV on VDD).

5. Not met or not checked
=========================

- The iteration time misses the specification's estimate of 2(K + W) at
  every size, by 64 cycles at K = 6144 and 58 at K = 40; it stands in
  ``signoff/pending`` with its figure and cause.
- The third schedule's quality and replay were run at W = 16 only, and the
  fixes of its review findings P1 to P4 and P6 to P8 were not modelled
  (run R25).
- The layout's own weaknesses of release 1.2 stand as listed in the
  README: the south band's fill and the ECO's moves, the APB registers'
  shift clock, global placement against the unguarded partition view.
