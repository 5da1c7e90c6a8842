..
   ---------------------------------------------------------------------------
   r24_release.rst : shift clock at its cause, spare cells, release 1.2
   ---------------------------------------------------------------------------

=======================================================================
R24 Shift clock balanced at its tap, spare cells, release sign-off 1.2
=======================================================================

1. Runs
=======

This record holds three kinds of run:

- trial layouts of the pool on a copy of R22's build, each from the stage
  that changed, which decided the fixes of sections 2 to 4 (the figures of
  a trial name it by its change),
- the record runs: on the build of the last trial, which the release run
  rebuilt byte for byte (section 8), ``signoff run --record --only
  placement,routing,power,slack,constrained,exceptions`` at each level
  renewed the figures that the layout moves in ``runs/signoff.csv``
  (commit 26596af),
- a first release run of commit 26596af, stopped during the partition's
  sign-off: the partition's power runs on each instance, which now start
  beside that sign-off, could not write their logs into a ``build/signoff``
  that no run had made yet, so the pool would have had no power entry
  (fixed in commit b4cc045),
- the release sign-off: a clean clone of commit b4cc045 in an empty
  build folder ran ``make signoff SIGNOFF_FLAGS=--release``, from the RTL to
  GDS and views, the partition's power on each instance's activity, the
  whole sign-off of both levels at the release bars and the own checks.
  It started at 07:59 and ended at 09:12 with exit status 0.

2. Shift hold at its cause
==========================

In shift the APB registers take ``clk`` through the test clock mux. The
tree builder took the mux's ``A1`` input for one more leaf of the core's
tree, so the APB tree hung from a leaf net (``clkbuf_leaf_1``) about 0.7 ns
down the core's tree. On R22's routed pool the APB registers' mean shift
clock arrived 0.263 ns (fast) and 0.806 ns (slow) ahead of the core
registers' mean, from which the port budgets count. Timed in shift, as the
ECO times it, every one of the 72 hold misses started at an APB register:
37 ended at core registers, 34 at APB outputs and one at a scan output,
and the ECO's hold repair put 294 buffers on them, most in the south band.

After the trees are built, the mux input now moves to the tap of the core's
tree where the APB registers meet the core registers' mean in shift
(``flow/tdec_pool/cts.tcl``). Every tree net with room under the fanout
limit is ranked by its arrival against the tap nearest the mux, the best
24 are tried with their wires, and the one nearest the aim is kept. Two
simpler branches failed in trials. A string of buffers from the clock
trunk met the mean at the slow corner and left the APB registers 0.33 ns
ahead at the fast one, since the core's tree carries long wires that scale
less from corner to corner than buffers. Taking the input off the clock
net before the trees were built left the builder to balance the rest of
the core's tree 0.65 ns later on R22's own placement (mean late insertion
4.314 ns against 3.664 ns), behind the partitions' registers, and a trial
with it failed flat hold by 0.58 ns. The input therefore stays on the net
while the trees are built and moves only then.

The aim allows for the placement estimate's error against extraction, which
read the APB lead 0.155 ns (R22) and 0.169 ns (a trial) larger at the fast
corner once routed, so the tap aims at the APB registers 0.16 ns (fast)
and 0.2 ns (slow) behind the mean on the estimate. On this release's layout
the error was smaller: the chosen tap's estimate put them 0.168 ns (fast)
and 0.171 ns (slow) behind, and routed they arrive 0.128 ns and 0.196 ns
behind the core registers' mean. The remaining shift misses are therefore
no longer led by the APB registers: none runs from an APB register to a
core register, 34 are APB outputs held to a budget 0.2 ns tighter than the
pool's own mean (below), five run from core registers into APB registers
and 47 are APB inputs within 38 ps of the 50 ps margin.

The table counts the endpoints below the repair margin of 50 ps before each
repair, by the domains at their start and end (``report_hold_domains`` in
``flow/common/reports.tcl``). The R22 figures were taken with the same
procedure: in shift on R22's routed database, and at global routing on its
tree database with the route stage's first steps run again.

.. list-table::
   :header-rows: 1
   :widths: 30 20 25 25

   * - Repair
     - Start -> end
     - R22: endpoints, worst
     - R24: endpoints, worst
   * - ECO, shift
     - APB -> core
     - 37, -0.355 ns
     - none
   * - ECO, shift
     - APB -> APB outputs
     - 34, -0.526 ns
     - 34, -0.089 ns (0.2 ns tighter budget)
   * - ECO, shift
     - APB -> scan output
     - 1, -0.232 ns
     - none
   * - ECO, shift
     - core -> APB
     - none
     - 5, -0.151 ns
   * - ECO, shift
     - APB inputs -> APB
     - none
     - 47, -0.038 ns
   * - route, global routing (func)
     - core -> core, SRAM
     - 31, -0.076 ns
     - 40, -0.039 ns
   * - route, global routing (func)
     - core -> decoded outputs
     - 8, +0.034 ns
     - 39, -0.113 ns (0.2 ns tighter budget, moved here from the ECO)
   * - route, global routing (func)
     - stream and scan inputs -> core
     - 18, -0.013 ns
     - 19, -0.038 ns
   * - route, global routing (func)
     - partition -> core
     - none
     - 1, +0.047 ns

The APB outputs and every other functional output are now held in shift to
a budget 0.2 ns tighter than the pool's own mean, as in func: flat timing
counts from the mean over both levels, which lies after the pool's own, and
without it a trial passed shift hold in the ECO and missed it in flat
timing by 77 ps at ``apb_prdata``. The func outputs' repair against that
budget moved from the ECO to the route stage, where its buffers are placed
before detailed routing (in the ECO they had moved cells beside the
decoded-output ports by up to 46 um).

The next table gives the figures that the fix was to move. Hold buffers are
those that the repairs reported, and the route stage's setup repair added 11
(R22) and 18 (R24) more. The tree stage and the route stage time func with
``scan_en`` free. The south band is the rows below the partitions.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - R22
     - R24
   * - Hold buffers, tree stage (func)
     - 653
     - 649
   * - Hold buffers, route stage, global routing (func)
     - 367
     - 496
   * - Hold buffers, route stage, extracted (func)
     - 196
     - 116
   * - Hold buffers, ECO, shift
     - 294
     - 130
   * - Hold buffers, ECO, func outputs
     - 24
     - 19 (no endpoint below the margin, narrow ones padded)
   * - South band after the ECO
     - 88.9% of 36,288 um2
     - 91.5% of 42,336 um2 (90.4% between the pins)
   * - Routed cells that the ECO moved, the furthest
     - 62, 43.4 um (17 over 20 um)
     - 56, 60.4 um (12 over 20 um)
   * - Flat hold, fast corner, shift / func
     - +0.074 / +0.074 ns
     - +0.061 / +0.068 ns
   * - Core tree, mean and skew, fast / slow (func and shift)
     - 1.401, 0.255 / 3.234, 0.532 ns
     - 1.561, 0.239 / 3.489, 0.434 ns
   * - APB tree in func, mean and skew, fast / slow
     - 0.745, 0.030 / 1.607, 0.071 ns
     - 1.009, 0.022 / 2.026, 0.059 ns
   * - APB tree in shift, mean and skew, fast / slow
     - 1.138, 0.030 / 2.428, 0.071 ns
     - 1.689, 0.022 / 3.685, 0.059 ns

Tree figures are each register's clock latency from the ``clk`` pin,
midway between early and late, on the routed database with extracted
wires (``scripts/clock_trees.tcl``). The targets for the band (below 80%)
and for the ECO's moves (none over 20 um) are not met (section 4).

3. One set of partition views
=============================

Every pool stage but global placement reads the guarded partition views
that sign-off reads and the hand-off carries, and the view check still
allows no optimism. Global placement keeps the view as the timer wrote it.
With the guarded view the timing-driven placer put 75.0% of the south
band's rows under cells (R22: 65.8%), 92.3% after the tree, and in that
trial the ECO moved 21 routed cells more than 100 um (354 um the furthest)
and stopped. Limits on the band's density at global placement moved the
tree builder's balance instead: at 75% the pool's registers came out 1.8 ns
later after the tree (mean late insertion 5.79 ns, against 3.99 ns without
the limit), and at 85% global routing overflowed at the mouth of the column
channel. The two views differ by 5 ps and 5% at the partition's ports, and
why the placer answers that with nine points of the band was not analysed.
This item stays open in the README.

4. South band
=============

The spare groups add seven groups to the band, and with the band closed at
the pins' ends it was 85.4% full after the tree, and the route stage's detailed
routing then did not converge after its last hold repair (the run was
stopped). The rows are now open 100 um beyond the pins on either side
(``flow/tdec_pool/floorplan.tcl``), and the pins keep their places. Opened
200 um, the band drew logic down from the strip, 93.6% full after the tree,
the tree came out 3 ns deeper (mean late insertion 7.18 ns), and global
routing failed with 528 nets to cross out of the south half against 512
tracks. Opened along the whole edge, it gave 554 nets against 551 tracks, and
global routing failed again (``tools/excerpts/r24_trials.txt``). At 100 um the pool routes without a violation, the
ECO moves no routed cell more than 60.4 um, and the band is 91.5% full. The
placer fills what room the band has, so the band's fill and the ECO's
moves stay open.

5. Spare cells
==============

Both levels carry spare groups (run R23, integration notes section 11). In
R24 the partition holds 80 groups, 960 cells and 12,193 um2 (2.22% of its
cell area at global placement), every free row point within 84.6 um of a
group, and the pool 60 groups, 720 cells and 9,145 um2 (2.62%), within
91.5 um. No spare flop lies on a chain (scan shift, 0 of 80 and 0 of 60),
their clocks are tied, so no tree reaches them, and they passed LVS, DRC,
gate-level simulation and sign-off with the rest (section 8). The
floorplan check failed on R22's placed partition, which has none (R23).
Each level's groups are drawn in ``doc/images/LEVEL_spares.png``.

6. Partition power entry
========================

The pool's sign-off counts each partition copy at the most of the
partition's power runs on the four instances' activity, which
``make signoff`` runs beside the partition's sign-off and
``scripts/partition_power.py`` writes to the file that the pool's
configuration includes. In R24 the four runs gave 32.23 mW
(``u_subdecoder_0``), 31.51, 30.92 and 30.46 mW, and the entry is
32.230 mW; the pool drew 143.40 mW with it. The macro-power check reads
the entry through the configuration's include and compares it with every
run. It failed on an entry of 32.000 mW and on an included file without
the entry, and passed in R24.

7. Mutant survivors
===================

Each of sign-off's eight R22 survivors is killed by a unit test (design
review, section 5). ``make survivors`` runs every kill test on its mutant
and on the RTL and now runs in CI. Sign-off judges mutants with the pool's
testbench alone, so its score does not move.

The guard band stopped a trial's views once, on the pool's typical view
of ``dec_tdata[17]``: the timer wrote the early rise transition on five
load points and the late one on six, and the early table read between its
own points by interpolation lay above the late sample at the extra point.
The early and late tables are now compared at the early table's own load
points, where the timer sampled it (R23 had met the same on the
partition's ``blk_done_seq[2]`` and raised the bound to 1e-5 ns, which is
back at 1e-6 ns). A view with the early transition raised at one of its
points still stops the script, and the six views of R24 are written
byte-identical under the rule.

8. Release sign-off
===================

The release run, a clean clone of commit b4cc045 in an empty build folder,
ran ``make signoff SIGNOFF_FLAGS=--release`` from 07:59 to 09:12 with exit
status 0 (``excerpts/r24_signoff_tdec_subdecoder.txt``,
``excerpts/r24_signoff_tdec_pool.txt``, ``excerpts/r24_own_checks.txt``):

::

   SIGNOFF PASS tdec_subdecoder: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS tdec_pool: 31 passed; not applicable: frozen, rebuilt, faults
   flat_timing: PASS, 27 items, 0 failed, 0 open
   model_timing: PASS, 48 items, 0 failed, 0 open
   macro_power: PASS, pool entry for tdec_subdecoder 32.230 mW from build/signoff/tdec_subdecoder_power.toml, 4 power runs

Its final DEF, netlist and parasitics of both levels are byte-identical to
those of the last trial build, on which the recorded figures were renewed,
and the record check of both levels passed (20 and 21 items). The own
checks all passed: scan shift through all 24 chains with no spare flop on
a chain, four-state start-up on RTL and netlists, flat timing (setup
+0.964 ns, hold +0.061 ns at the fast corner in shift, insertion 3.990 ns
and 4.012 ns with droop, skew 0.327 ns), the timing views against flat
timing, the floorplan and scan targets of both levels with the spare
groups, the pool's IR sources against its taps, and the derived power
entry. The table gives the main figures against R22.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - R22
     - R24
   * - Partition setup (recovery) and hold slack
     - +0.781, +0.121 ns
     - +0.922, +0.113 ns
   * - Pool setup and hold slack
     - +1.754, +0.074 ns
     - +1.698, +0.073 ns
   * - Flat setup, hold (fast)
     - +0.891, +0.074 ns
     - +0.964, +0.061 ns
   * - Partition cell area
     - 596,978 um2
     - 608,093 um2
   * - Pool cell area
     - 420,986 um2
     - 432,580 um2
   * - Partition power, worst instance
     - 32.39 mW (hand-set entry)
     - 32.23 mW (derived entry)
   * - Pool power, IR drop VDD and VSS
     - 143.43 mW, 0.342%, 0.208%
     - 143.40 mW, 0.335%, 0.212%
   * - Mutants caught, partition and pool
     - 26 and 29 of 30
     - 26 and 29 of 30


9. Not met or not checked
=========================

The following were not met, or not checked, and stand in the README's open
list:

- The south band is 91.5% full after the ECO (90.4% between the pins), and
  the ECO moves 12 routed cells more than 20 um, the furthest 60.4 um; the
  targets were below 80% and none over 20 um.
- The APB registers' shift clock arrives 0.128 ns (fast) and 0.196 ns
  (slow) after the core registers' mean, against an aim of the mean.
- Global placement of the pool reads the partition's view as the timer
  wrote it.
- The IR maps were not redrawn for this layout.
- Sign-off's mutant score is unchanged; the survivors are killed by unit
  tests outside it.
- The R22 figures of the route stage's domain table were taken by running
  global routing again on R22's tree database before any repair, while
  the route stage counts after its setup repair, so they are close to
  what R22's route stage saw but not the same (57 endpoints against the
  47 that its repair reported).
