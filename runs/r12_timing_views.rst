..
   ---------------------------------------------------------------------------
   r12_timing_views.rst : timing views against flat timing, tap currents
   ---------------------------------------------------------------------------

===========================================
R12 Timing views against flat, tap currents
===========================================

1. Run
======

``make views`` and ``make model-timing`` ran at commit d0dce83, and the
check again at c94c2d5, which changes only the check. The
partition's layout is that of R10, and the pool was laid out again, since
its layout reads the partition's views and these changed. The model check
times the pool at each corner once with the partition's Liberty and once
flat, both netlists with their parasitics, and compares the slack of the
worst path through every partition pin from or to a register of the pool's
own logic, in the ``func`` mode.

2. Cause and fix
================

Sign-off times the slow corner at maximum RC and the fast corner at
minimum RC, but every view of the partition was characterized on the
nominal extraction. Against flat timing at the paired RC corners, the views
of R10 read slow-corner output setup up to 201 ps, slow-corner input hold up
to 81 ps and fast-corner output hold up to 64 ps better than the layout.
The slow views hide the later internal clock and longer paths of maximum
RC, and the fast view hides the earlier clock-to-output of minimum RC, which
is the one that threatens hold at the pool.

Each level's nominal extraction is now written at three RC corners, scaled
to the spread of the kit's maximum and minimum rule sets through the SPEF
units (capacitance 1.11 and 0.89, resistance 1.12 and 0.88), and each
corner's view is written on its own RC corner in a session of its own. The
model check reads the same pairs. The driving cell that the constraints put
on the inputs was already left out of the views, and a view written with it
left in came out identical. A fast view written in one session with the
slow corner loaded as well was seen to fail the check, with input hold
1.05 ns and output setup 1.08 ns optimistic.

3. Result
=========

The table gives the largest optimism, the view's slack less the flat slack
over all boundary pins of the four instances, before and after the fix. A
negative figure means that the view is pessimistic on every pin.

.. list-table::
   :header-rows: 1
   :widths: 16 16 12 28 28

   * - Corner
     - Pins
     - Check
     - R10 views (ns)
     - R12 views (ns)
   * - slow
     - inputs
     - setup
     - +0.019
     - 0.000
   * - slow
     - inputs
     - hold
     - +0.081
     - 0.000
   * - slow
     - outputs
     - setup
     - +0.201
     - +0.002
   * - slow
     - outputs
     - hold
     - -0.079
     - 0.000
   * - typical
     - inputs
     - setup
     - 0.000
     - 0.000
   * - typical
     - inputs
     - hold
     - 0.000
     - 0.000
   * - typical
     - outputs
     - setup
     - +0.001
     - +0.001
   * - typical
     - outputs
     - hold
     - 0.000
     - 0.000
   * - fast
     - inputs
     - setup
     - +0.032
     - 0.000
   * - fast
     - inputs
     - hold
     - -0.012
     - 0.000
   * - fast
     - outputs
     - setup
     - -0.037
     - +0.001
   * - fast
     - outputs
     - hold
     - +0.064
     - 0.000

The check passes all 24 items after the fix. The lines of the R12 views
are the following.

::

   slow   input   setup   392    3.237    3.239    -0.002    +0.000
   slow   input   hold    392    1.107    1.107    -0.000    +0.000
   slow   output  setup   368    3.358    3.358    -0.003    +0.002
   slow   output  hold    368    1.048    1.049    -0.003    +0.000
   fast   input   hold    392    0.332    0.332    -0.000    +0.000
   fast   output  hold    368    0.403    0.404    -0.001    -0.000
   model_timing: PASS, 24 items, 0 failed, 0 open

The R10 views were timed against the same flat sessions, on the pool of
this run, since the partition's layout and netlist are the same in both.

4. Pool power at the taps
=========================

The integration notes needed the current through each tap, so sign-off's
``power`` and ``ir`` checks ran on both levels of this build with
``--only``. The pool's power run counted the four partitions at zero, with
the note "the power of tdec_subdecoder is only what Liberty and
power.macro_mw state, if anything", while the partition's own run of this
build was a partial one and that of R10 was open. The pool's configuration now counts each copy at the
partition's 32.06 mW (commit 4296d84). The table gives the figures at 1.0
times the virus power before and after.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Partitions at zero
     - Partitions at 32.06 mW
   * - Pool power
     - 16.32 mW
     - 144.56 mW
   * - Current per rail
     - 15.1 mA
     - 133.8 mA
   * - Pool drop, VDD
     - 0.897 mV, 0.083%
     - 3.89 mV, 0.36%
   * - Pool drop, VSS
     - 0.66 mV, 0.061%
     - 2.52 mV, 0.23%
   * - Flat insertion with droop, slow
     - not run
     - 3.603 ns (3.582 ns without)

The partition's own drop is 0.699 mV on VDD and 0.651 mV on VSS. The pool's
IR maps after the grid work and the droop figure of R10 were made with the
partitions at zero, and have to be made again.

5. Not checked
==============

Only the ``func`` mode was compared at all three corners. The ``shift``
mode was compared at the slow and fast corners on the nominal views before
the fix and agreed within 3 ps, and it was not repeated after it. The pool's
own views, added to the check at commit c94c2d5, agree with flat timing of
the pool within 2 ps on every port at every corner, under plain port
constraints, and no view of the pool before the fix was compared. The RC
spread is the kit's total over the partition's nets, taken from one
extraction with each of its three rule sets, and is applied to every layer
alike.
