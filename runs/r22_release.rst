..
   ---------------------------------------------------------------------------
   r22_release.rst : guard band on the timing views, release sign-off of
   commit 27c0561, release 1.1
   ---------------------------------------------------------------------------

=====================================================================
R22 Guarded timing views, release sign-off of 27c0561, release 1.1
=====================================================================

1. Runs
=======

This record holds four runs:

- the view check without allowance on R21's layout, with the views as the
  timer wrote them and with the guarded views;
- a trial layout of the pool against the guarded partition views;
- the pool's layout stages rerun at commit b41b4b8 on a copy of R21's
  build, with the pool's sign-off checks that R20 recorded;
- the release sign-off: a clean clone of commit 27c0561 in an empty build
  folder ran ``make signoff SIGNOFF_FLAGS=--release``, from the RTL to GDS
  and views, the whole sign-off of both levels at the release bars, the
  own checks and the partition's power and IR by instance. It started at
  23:52 and ended at 01:40 with exit status 0.

2. Timing views without allowance
=================================

The view check (``make model-timing``) compared each boundary path's slack
with a 5 ps allowance for rounding and table interpolation. It now allows
none, and reads the slacks to 0.01 ps. On R21's layout, with R21's views as
the timer wrote them, it fails 16 of its 48 items
(``excerpts/r22_model_timing_unguarded.txt``):

::

   FAIL  model_timing.setup.output.slow                368 pins, model - flat -0.00376 to +0.00262 ns, most optimistic at u_subdecoder_0/hd_valid
   FAIL  model_timing.pool.setup.input.slow            179 pins, model - flat -0.00019 to +0.00158 ns, most optimistic at tdec_pool/desc_tdata[54]
   FAIL  model_timing.pool.hold.output.slow            79 pins, model - flat -0.00244 to +0.00159 ns, most optimistic at tdec_pool/dec_tdata[26]
   model_timing: FAIL, 48 items, 16 failed, 0 open

A probe of the same sessions read, at each of the 818 pool loads of the
partitions' outputs, the transition and arrival in both sessions. The
view's output transitions lay up to 2.93% below flat timing (some falling
edges up to 0.82% above), and its early arrivals up to 0.40 ps later. The
timer writes each output's late and early clock-to-output groups with
tables resampled on load points of its own and read between them by linear
interpolation, and a faster transition at the pin shortens the pool's next
cell: that gave the 2.62 ps at ``hd_valid``.

``flow/common/guard_band.py`` now turns each timer view
(``LEVEL_CORNER.model.lib``) into the view that sign-off reads and the
hand-off carries: late groups +5 ps and +5% transition, early groups -5 ps
and -5%, input setup and hold constraints +5 ps. It stops on a group or
table without a rule, an output without both groups, or an early group
later than its late one; given a view with one combinational arc, and one
without the early groups, it stopped with

::

   guard_band: ERROR ...: timing group 1 of pin bist_busy: no guard rule for timing_type combinational
   guard_band: ERROR ...: pin bist_busy: rising_edge from clk has 2 groups, 0 early, expected one late and one early

With the guarded views of the same layout the check passes all 48 items,
every partition path 4.91 ps or more and every pool port 3.16 ps or more
worse in the view than flat (``excerpts/r22_model_timing_guarded.txt``).
The margins were set from the errors of this layout and are checked on the
same layout.

3. Trial layout against the guarded views
=========================================

The pool's layout stages first read the guarded partition views. On a copy
of R21's build, global placement then differed, the route stage's hold
repair inserted 763 buffers and resized 472 cells (R21: 367 and 202), and
left the south band's rows below the partitions, 36,288 um2 in a 1.2 mm
span that holds the APB logic, 96.0% full (R21: 81.5%). The ECO's repairs
there needed more room than was left: 1,390 cells moved, 124 of
them more than 20 um and up to 1.69 mm into the strip (R21's ECO moved 62,
none more than 43.4 um), the incremental global route of 1,978 nets left
an overflow of 40,517 (R21: 179 nets, 404), detailed routing ended with 461
violations, and extraction refused the layout. The tool's lines are in
``tools/excerpts/r22_trial_guarded_layout.txt``; the trial ran again on a
fresh copy and repeated the route stage's repairs exactly. A copy of the
ECO script that counted the moves after each step, run on the trial's
routed database, showed that the repairs themselves place the cells: the
first load repair moved 23 cells, the shift hold repair brought it to
1,073 (79 more than 20 um, one buffer 1.65 mm), the last load repair to
1,390 (124), and the detailed placement after them moved none further.

The pool is therefore laid out against the timer's views: the guard band
lies inside the layout's hold repair margin of 50 ps, and sign-off and flat
timing judge the result. The ECO now stops after detailed placement when a
cell moved more than 100 um, naming the furthest; on the trial's routed
database it stopped after 14 s (``eco: 26 cells moved more than 100.0 um``,
``rebuffer8983`` by 1686.4 um), and on R21's it moved none that far and
wrote an ``eco.odb`` byte-identical to R21's (commit c05768d). The band's
thin margin is listed as open in the README.

4. Same layout with the guarded views
=====================================

At commit b41b4b8 on a copy of R21's build (``cp -a``), ``make all`` redid
the partition's views and the pool's stages from the floorplan on, since
their scripts now name the timer's views. Every database of the pool from
the floorplan to the final one, and its final DEF, netlist and SPEF, came
out byte-identical to R21's; ``make all`` took 12 min 37 s. ``signoff run
signoff/tdec_pool.toml --only
bench,size,placement,exceptions,slack,power,routing,record -j 8`` on that
build passed all eight checks, the record 19 of 19, with setup +1.7541 ns,
hold +0.073856 ns and 143.43 mW as in R21, so the record was not written
again.

5. Release sign-off
===================

Both levels passed at the release bars, with ``signoff/pending`` empty and
the figures compared with the record:

::

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS tdec_subdecoder: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS tdec_pool: 31 passed; not applicable: frozen, rebuilt, faults

The pool's sign-off timed the partitions with the guarded views: setup
+1.754 ns and hold +0.074 ns, the same as R21 to every digit reported, so
neither worst path runs through a partition pin, where the guard band
would have moved it. Every own check passed, the view check among them:

::

   scan_shift.tdec_subdecoder: PASS, 11 items, 0 failed, 0 open
   scan_shift.tdec_pool: PASS, 49 items, 0 failed, 0 open
   four_state: PASS, 7 items, 0 failed, 0 open   (RTL, and netlists)
   flat_timing: PASS, 27 items, 0 failed, 0 open
   model_timing: PASS, 48 items, 0 failed, 0 open
   check_floorplan: tdec_subdecoder PASS, 0 listed misses open
   check_floorplan: tdec_pool PASS, 0 listed misses open
   macro_power: PASS, pool entry for tdec_subdecoder 32.390 mW, partition sign-off power 32.387 mW
   tap_sources: PASS

The final DEF, netlist and parasitics of both levels are byte-identical to
R21's, and the GDS files differ only in their write dates (KLayout's
layout comparison of each pair found the same geometry). The partition's
views are byte-identical to those of section 4.
``excerpts/r22_tdec_subdecoder_signoff.txt``,
``excerpts/r22_tdec_pool_signoff.txt`` and ``excerpts/r22_own_checks.txt``
hold the lines of the log.

6. Exit criteria
================

The specification's three exit criteria, each with the lines of this run
that show it, are given in the table.

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Criterion
     - Lines of this run
     - Result
   * - Static IR drop within its limit on both rails, at the top and in
       every instance, at 1.25 x virus power, from this run's activity
     - pool ``drop/VDD: 0.34167 %``, ``drop/VSS: 0.20824 %`` (3.69 and
       2.25 mV at 1.0 x, 143.43 mW with each partition at 32.39 mW),
       from the report of the pool's sign-off; partition, by
       instance (power; VDD, VSS drop): ``u_subdecoder_0`` 32.39 mW,
       0.030926 %, 0.035185 % (0.38 mV); ``u_subdecoder_1`` 31.66 mW,
       0.030926 %, 0.035093 %; ``u_subdecoder_2`` 31.08 mW, 0.030833 %,
       0.035 %; ``u_subdecoder_3`` 30.62 mW, 0.030833 %, 0.035093 %
     - met: at 1.25 x, 0.43% at the top and 0.044% in the worst instance,
       against 1.0% each and 2% together
   * - Timing and the insertion cap on the final grid at every corner, in
       every mode, flat across the hierarchy
     - sign-off slack 63 of 63 (partition) and 72 of 72 (pool);
       ``flat_timing: PASS, 27 items``: setup +0.891 ns (slow, maximum RC),
       hold +0.074 ns (fast, minimum RC), insertion 3.818 ns, with droop
       3.841 ns against 5.1 ns, skew 0.422 ns, the pool's own registers
       0.085 ns ahead of the mean at the fast corner against 0.2 ns
     - met
   * - Memory BIST of all 19 macros and scan shift through every chain in
       simulation on the final netlists of both levels
     - ``PASS  gatesim 22 of 22`` at each level, ``final/test=bist`` on
       the final netlist among them; ``scan_shift.tdec_pool: PASS, 49 items``,
       ``scan_shift.tdec_subdecoder: PASS, 11 items``
     - met

7. Release 1.1
==============

Release 1.1 is commit 27c0561 as this run built and judged it, signed off
at both levels. Against release 1.0 (commit 6c3a8b3, run R21) it adds the
guard band on the timing views of both levels and the view check without
allowance among the own checks; its layout is that of release 1.0, with
the same DEF, netlist and parasitics byte for byte and the same GDS
geometry. The records of this run, the IR maps redrawn on the released layout,
the ECO's stop for a cell carried far and the move of the layout logs'
lines into ``tools/`` follow in later commits.

8. Not run
==========

The kit's extra DRC rules were left out at both levels, as a release does
above 10,000 cells. The pool was not laid out against the guarded views
(section 3). The IR maps that commit 27c0561 carries are those of run R14;
the maps after the hot-spot work were redrawn afterwards from R21's IR
checks, on the layout that this run rebuilt, and the maps before keep
R14's data. The partition's record was not written again: its sign-off
figures did not change.
