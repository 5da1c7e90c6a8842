..
   ---------------------------------------------------------------------------
   r16_clean_signoff.rst : clean sign-off of commit b5a81a6
   ---------------------------------------------------------------------------

====================================
R16 Clean sign-off of commit b5a81a6
====================================

1. Run
======

Commit b5a81a6 is the design of R15 with the pool's gated clock branches
built first and the ECO's slew repair at sign-off's RC (R15, section 4). A
clean clone went into an empty build folder at 15:44 and ran ``make signoff
SIGNOFF_FLAGS=--record``. The run took an hour: the partition's sign-off
24 minutes, the pool's 27, and the build and the own checks the rest.
``excerpts/r16_tdec_pool_signoff.txt`` holds the pool's report lines and
the own checks.

2. Result
=========

The partition ended SIGNOFF PASS with the figures of R15, its layout being
the same. The pool ended SIGNOFF FAIL with 28 checks passed and two failed.
Every own check passed. The table gives the main figures of the pool and of
the own checks.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Figure
     - Value
   * - Pool slack, worst of every mode and corner
     - setup +1.201 ns, hold +0.076 ns (fast), recovery +2.600 ns
   * - Pool power on the virus window, partitions counted
     - 142.9 mW
   * - Pool IR drop at 1.0 x
     - VDD 0.337% (3.64 mV), VSS 0.227% (2.45 mV)
   * - Pool mutants, gate level, levels, goals
     - 29 of 30; 22 of 22; partition PASS; 3 of 3 (die 12.01 mm2)
   * - Flat timing, slow corner
     - setup +1.022 ns, insertion 3.963 ns, with droop 3.986 ns, skew
       0.388 ns
   * - Flat timing, fast corner
     - hold +0.015 ns in func and +0.002 ns in shift, skew 0.164 ns
   * - Scan shift, four-state, floorplan checks
     - all 24 chains, 25,945 flops; 7 of 7 on RTL and netlist; both levels
       pass

3. Failures
===========

::

   FAIL  drc   fail rule/TM1.b: 28 of 'Min. TopMetal1 space or notch: 1.64 um'
               at (1485.07, 1308.76) in tdec_pool, (1505.11, 1308.55), (1450.45, 1308.46) and 25 more
   FAIL  lvs   fail macro/tdec_subdecoder: 22 faults at the macro's edge: a wire touches
               its inner TopMetal1 at (1612.41, 1341.06), (1465.03, 1480.18) and 20 more

Both lie over the partitions' docks. The local straps that run R14 laid
over each dock are TopMetal1 shapes of the supply nets, but the
partition's abstract writes them as no pin, and it opens TopMetal1 over the
whole outline so that the pool can route there between the partition's
supply straps. The pool's router therefore ran its wires onto and beside
them. Neither check had run on the pool since the straps went in.

4. Fix
======

Commit b9074cb closes, in the partition's abstract, every TopMetal1 supply
shape that no pin covers, which are the nine straps of the dock. The
partition's layout and timing views are unchanged. The rebuilt pool routed
with no router fault, at +1.39 ns setup and +0.07 ns hold in the flow's own
report. The clean run of that commit is R17.
