..
   ---------------------------------------------------------------------------
   r19_clean_signoff.rst : clean sign-off of commit 43d044a
   ---------------------------------------------------------------------------

=====================================
R19 Clean sign-off of commit 43d044a
=====================================

1. Run
======

Commit 43d044a is the design of run R17 with four changes:

- the partition's abstract closes the TopMetal1 boxes of the vias at the
  dock straps' ends, which reach 0.63 um past each strap (a54b8b1), since
  R17's six TM1.b markers lay between those boxes and pool wires;
- the pool's IR sources stand at the centres of the taps that the grid
  draws, y 3650.04 um on the north edge in place of 3657.60 (2b73a12);
- flat timing reads maximum RC at the slow corner and minimum at the fast
  one (c4b8575);
- ``make signoff`` ends with two new own checks (``macro-power``,
  ``tap-sources``) and the partition's power and IR with each instance's
  activity (43d044a).

Before the run, a trial build of a54b8b1 (8 layout threads, not the
flow's 4) was read with a KLayout script for TopMetal1 spaces under
1.64 um: R17's GDS gave the six pairs of the markers, the trial's none.
Sign-off's DRC alone on that trial (``--only drc``) read the partitions
flat, because that build folder held no partition report, and ended after
125 minutes in an error, its deck stopped with signal 9 at 18.9 GB in rule
AFil.c:

::

   ERROR drc   2 of 3 items passed, 7522 s
           error run: klayout exited with -9: ... Executing rule AFil.c

It decided nothing; the clean run below judged the fix.

A clean clone went into an empty build folder and ran
``make signoff SIGNOFF_FLAGS=--record``. It started at 18:56 and ended at
20:35.

2. Verdicts
===========

The partition ended SIGNOFF PASS, 29 checks passed, with R17's figures.
The pool ended SIGNOFF FAIL with 29 checks passed and one failed:

::

   FAIL  electrical   25 of 28 items passed, 294 s
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst rebuffer5467/X 305.1 fF (at most 300)
   PASS  drc          3 of 3 items passed, 1665 s
   PASS  lvs          12 of 12 items passed, 1690 s

The DRC fault of R17 is gone: the pool's GDS holds no TopMetal1 space
under 1.64 um. The new miss is one pin. ``rebuffer5467`` sits at the south
edge and drives an APB write-data bit 1.7 mm up to the control registers.
It was an sg13g2_buf_8 after routing and an sg13g2_buf_1 after the ECO,
whose hold repair had sized it down to add delay. Commit 627a8fe keeps
both hold repairs of the ECO from sizing cells down and repairs slew and
load once more after them. On this run's routed pool the new ECO resized
one cell for one load miss (run R20 judges it).

Every own check passed (``excerpts/r19_own_checks.txt``). The figures
that moved against R17 come from the RC corners of flat timing and from
the re-laid pool.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - R17
     - R19
   * - Flat setup, slow (func)
     - +1.022 ns (nominal RC)
     - +0.891 ns (maximum RC)
   * - Flat hold, fast
     - +0.073 ns (nominal RC)
     - +0.074 ns (minimum RC)
   * - Insertion, slow; with droop
     - 3.730; 3.751 ns
     - 3.818; 3.841 ns
   * - Skew, slow, typical, fast
     - 0.392, 0.254, 0.165 ns
     - 0.422, 0.254, 0.151 ns
   * - Pool setup, hold (sign-off)
     - +1.703, +0.050 ns
     - +1.754, +0.074 ns
   * - Pool power; IR drop at 1.0 x
     - 142.55 mW (32.14 mW a partition); 0.334% VDD
     - 143.43 mW (32.39 mW a partition); 0.342% (3.69 mV)

The partition's power and IR by instance, at 1.0 x virus power:

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Instance
     - Power
     - VDD drop
     - VSS drop
   * - ``u_subdecoder_0``
     - 32.39 mW
     - 0.334 mV (0.0309%)
     - 0.380 mV (0.0352%)
   * - ``u_subdecoder_1``
     - 31.66 mW
     - 0.334 mV (0.0309%)
     - 0.379 mV (0.0351%)
   * - ``u_subdecoder_2``
     - 31.08 mW
     - 0.333 mV (0.0308%)
     - 0.378 mV (0.0350%)
   * - ``u_subdecoder_3``
     - 30.62 mW
     - 0.333 mV (0.0308%)
     - 0.379 mV (0.0351%)

``excerpts/r19_tdec_subdecoder_signoff.txt`` and
``excerpts/r19_tdec_pool_signoff.txt`` hold the verdict lines of both
levels.

3. Not run
==========

The deck's extra rules were left out at both levels, as a release does
above 10,000 cells. The pool's figures that this run wrote to the record
were not committed, since its layout changed again in 627a8fe.
