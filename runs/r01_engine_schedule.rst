..
   ---------------------------------------------------------------------------
   r01_engine_schedule.rst : half-iteration length of the first engine
   ---------------------------------------------------------------------------

===================================
R01 Engine schedule and cycle bound
===================================

1. Run
======

The partition testbench (``tests/unit/subdecoder``) ran its five cases
against the reference model at WINDOW 20, with the half-iteration bound of
the specification, K + 2W + 16 cycles from first read to last write,
asserted in every half.

2. Result
=========

Every drained word and every block result matched the model, and every
half missed the bound. The engine unit bench measured the engine's own part
exactly.

.. list-table::
   :header-rows: 1

   * - K
     - Half, measured
     - Bound
   * - 6144
     - K + 2W + 29 = 6213
     - 6200
   * - 40
     - K + 2W + 35 = 115
     - 96

3. Cause and fix
================

The first engine took its steps in ascending order and ran, in period p, the
input of window p, the acquisition over window p-1, the forward recursion
over p-2 and the backward recursion over p-3. A window's backward start
needs the whole next window, so with ascending input no schedule ends before
about K + 3W. Feeding each window from its top step lets the acquisition run
on the arriving window, the forward recursion on the window before and the
backward recursion on the one before that, which removes one period.

After the change (commit 360d91a) the half takes K + W + max(W, Wl + 3) + 9
cycles, where Wl is the length of the last window. The partition bench
passes with the bound asserted at W = 16, 22 and 24, with a worst margin of
4 cycles. The requirement's estimate of 2(K + W) a full iteration is still
not met (section 3.4 of the specification).
