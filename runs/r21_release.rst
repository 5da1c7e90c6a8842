..
   ---------------------------------------------------------------------------
   r21_release.rst : release sign-off of commit 6c3a8b3, release 1.0
   ---------------------------------------------------------------------------

===================================================
R21 Release sign-off of commit 6c3a8b3, release 1.0
===================================================

1. Run
======

Commit 6c3a8b3 holds the design of run R20 (the ECO of 627a8fe), the
pool's recorded figures of R20 and the integration figures of that build.
A clean clone went into an empty build folder and ran

::

   make signoff SIGNOFF_FLAGS=--release

which built both levels from the RTL to GDS and views, ran the whole
sign-off of the partition and then of the pool at the release bars, then
the project's own checks and the partition's power and IR with each
instance's activity. It started at 21:01 and ended at 22:41 with exit status 0.

The layout is the one of R20: the final DEF, netlist and parasitics of
both levels are byte-identical to those of the R20 build, and the
partition's to those of R19.

2. Verdicts
===========

Both levels passed at the release bars, with ``signoff/pending`` empty and
the figures compared with the record:

::

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS tdec_subdecoder: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS tdec_pool: 31 passed; not applicable: frozen, rebuilt, faults

Every own check passed:

::

   scan_shift.tdec_subdecoder: PASS, 11 items, 0 failed, 0 open
   scan_shift.tdec_pool: PASS, 49 items, 0 failed, 0 open
   four_state: PASS, 7 items, 0 failed, 0 open   (RTL, and netlists)
   flat_timing: PASS, 26 items, 0 failed, 0 open
   check_floorplan: tdec_subdecoder PASS, 0 listed misses open
   check_floorplan: tdec_pool PASS, 0 listed misses open
   macro_power: PASS, pool entry for tdec_subdecoder 32.390 mW, partition sign-off power 32.387 mW
   tap_sources: PASS

``excerpts/r21_tdec_subdecoder_signoff.txt``,
``excerpts/r21_tdec_pool_signoff.txt`` and ``excerpts/r21_own_checks.txt``
hold the lines of the log.

3. Exit criteria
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
       2.25 mV at 1.0 x, 143.43 mW with each partition at 32.39 mW);
       partition, by instance (power; VDD, VSS drop): ``u_subdecoder_0``
       32.39 mW, 0.030926 %, 0.035185 % (0.38 mV); ``u_subdecoder_1``
       31.66 mW, 0.030926 %, 0.035093 %; ``u_subdecoder_2`` 31.08 mW,
       0.030833 %, 0.035 %; ``u_subdecoder_3`` 30.62 mW, 0.030833 %,
       0.035093 %
     - met: at 1.25 x, 0.43% at the top and 0.044% in the worst instance,
       against 1.0% each and 2% together
   * - Timing and the insertion cap on the final grid at every corner, in
       every mode, flat across the hierarchy
     - sign-off slack 63 of 63 (partition) and 72 of 72 (pool);
       ``flat_timing: PASS, 26 items``: setup +0.891 ns (slow, maximum RC),
       hold +0.074 ns (fast, minimum RC), insertion 3.818 ns, with droop
       3.841 ns against 5.1 ns, skew 0.422 ns
     - met
   * - Memory BIST of all 19 macros and scan shift through every chain in
       simulation on the final netlists of both levels
     - ``PASS  gatesim 22 of 22`` at each level, ``final/test=bist`` on
       the final netlist among them; ``scan_shift.tdec_pool: PASS, 49 items``,
       ``scan_shift.tdec_subdecoder: PASS, 11 items``
     - met

4. Release 1.0
==============

Release 1.0 is commit 6c3a8b3 as this run built and judged it, signed off
at both levels. It contains the RTL and testbench, the constraints by mode,
the scripts of every stage from synthesis through the ECO to GDS and the
hand-off views, the sign-off configurations with the locked limits, the
specification, interface and integration notes, and the run records up to
R19; the records of R20 and of this run follow in later commits. ``make
views`` gives GDS, LEF, Liberty at three corners, the final netlist, SPEF
at three extraction corners, SDC of the three modes and the IR maps of
both levels. Run R17 had given the name to commit b9074cb, which was not
signed off; that name is withdrawn.

5. Not run
==========

The kit's extra DRC rules were left out at both levels, as a release does
above 10,000 cells. The IR maps that the views carry are those of run R14
and were not redrawn on this layout. Flat timing's check of the ECO's
output hold margin came after this commit; on the byte-identical build of
R20 it reads 0.085 ns against 0.2 ns at the fast corner.
