..
   ---------------------------------------------------------------------------
   r09_own_checks.rst : scan shift, start-up and flat timing on R06
   ---------------------------------------------------------------------------

======================================
R09 Own checks on the routed levels
======================================

1. Run
======

The project's own checks ran on the final netlists and parasitics of R06:
scan shift through every chain of both levels (the top with the partition's
netlist inside), the four-state start-up check on the synthesized netlists,
and flat timing across the hierarchy in every mode at the slow, typical and
fast corners.

2. Result
=========

Every one of the four partition chains and the twenty top chains shifted
its pattern through with no wrong bit, and every scan flop of each level
lies on a chain. The sixteen chains through the partitions hold 1,394 to
1,397 flops against the plan's 1,200, as listed. The first run reported
missing lock-up latches on all sixteen, because the check looked for a
partition as a flop; the check now counts it as a clock root of its own.
No control output was unknown after reset on the netlists.

The table gives the flat figures.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Slow
     - Typical
     - Fast
   * - Setup, func and bist
     - +1.025 ns
     - +3.321 ns
     - +3.957 ns
   * - Hold, func and bist
     - +0.231 ns
     - +0.109 ns
     - +0.081 ns
   * - Hold, shift
     - -0.777 ns
     - -0.516 ns
     - -0.344 ns
   * - Skew over every register and SRAM clock pin
     - 0.265 ns
     - 0.168 ns
     - 0.109 ns
   * - Largest insertion from the clk pin (limit 5.0 ns)
     - 3.591 ns
     -
     -

The 27 SRAM clock pins were all among the 25,977 sinks. The shift-mode hold
misses are the APB outputs and the APB link's synchronizer inputs, the same
as in R08, and led to the ECO stage. The insertion figure with each clock
cell scaled by its local drop needs the pool's IR map from a sign-off run,
which did not exist for this build, so it was not measured here.
