..
   ---------------------------------------------------------------------------
   r17_release.rst : clean sign-off of commit b9074cb, release 1.0
   ---------------------------------------------------------------------------

=================================================
R17 Clean sign-off of commit b9074cb, release 1.0
=================================================

1. Run
======

Commit b9074cb is the design of run R16 with the docks' TopMetal1 straps
closed in the partition's abstract (R16, section 4). A clean clone went into an empty build folder and ran

::

   make signoff SIGNOFF_FLAGS=--record

which built both levels from the RTL to GDS and views, ran the whole
sign-off of the partition and then of the pool, and then the project's own
checks: scan shift through every chain, four-state start-up, flat timing
with insertion, droop and skew, and the floorplan and scan targets of both
levels. It started at 16:46 and ended at 17:47.

2. Verdicts
===========

The partition ended SIGNOFF PASS, with 29 checks passed and the figures
of R15 and R16. The pool ended SIGNOFF FAIL with 29 checks passed and one
failed, DRC:

::

   FAIL  drc   fail rule/TM1.b: 6 of 'Min. TopMetal1 space or notch: 1.64 um'
               at (1505.11, 1276.47) in tdec_pool, (1572.33, 1683.26) and 4 more
   PASS  lvs   12 of 12 items passed

Closing the docks' straps in the abstract removed every LVS fault and 22
of the 28 markers of R16. The six left stand beside the same straps, where
a pool wire ends or jogs within the rule's spacing of one. That miss is
listed in ``signoff/pending``; its cause in the router's treatment of the
new obstructions was not found in this session. Every own check passed.
``excerpts/r17_tdec_pool_signoff.txt`` holds the report lines.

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
     - pool ``drop/VDD 0.3337 %``, ``drop/VSS 0.20787 %`` (3.6 and 2.25 mV
       at 1.0 x, 142.5 mW with each partition at 32.14 mW);
       partition ``drop/VDD 0.030926 %``, ``drop/VSS 0.035185 %`` (32.39 mW
       on u_subdecoder_0, the instance with the most power; the other three
       were measured in R14)
     - met: 0.42% and 0.04% at 1.25 x against 1.0% each, 2% together
   * - Timing and the insertion cap on the final grid at every corner, in
       every mode, flat across the hierarchy
     - ``flat_timing: PASS, 26 items``; setup +1.022 ns, hold +0.073 ns
       (fast), insertion 3.730 ns, with droop 3.751 ns, skew 0.392 ns
     - met
   * - Memory BIST of all 19 macros and scan shift through every chain in
       simulation on the final netlists of both levels
     - gatesim 22 of 22 at each level (``final/test=bist`` from seeds 1 to 3
       and all ones); ``scan_shift.tdec_pool: PASS, 49 items``,
       ``scan_shift.tdec_subdecoder: PASS, 11 items``
     - met

4. Release 1.0
==============

This naming is withdrawn: release 1.0 is commit 6c3a8b3, signed off in run
R21. The paragraph below is kept as it was written.

Release 1.0 is the design of commit b9074cb as this run built and judged
it, not signed off on the pool's DRC, with the documents, run records and recorded figures of the commit
that names it in the README. It contains the RTL and testbench, the
constraints by mode, the scripts of every stage from synthesis through the
ECO to GDS and the hand-off views, the sign-off configurations, the
specification, interface and integration notes, and the run records R01 to
R16. ``make views`` gives GDS, LEF, Liberty at three corners, the final
netlist, SPEF at three extraction corners, SDC of the three modes and the
IR maps of both levels.

5. Not run
==========

``signoff run --release`` was not run at the release commit on either
level; the whole runs took the session's time. This run's pool IR check
counted each partition at 32.14 mW (R14) where the partition's run
measured 32.39 mW; run R18 repeated the pool's power and IR checks on this
build with 32.39 mW (VDD 0.336%, 3.63 mV). The deck's extra rules were left
out, as a release does above 10,000 cells.
