..
   ---------------------------------------------------------------------------
   r07_partition_signoff.rst : first whole sign-off runs of the partition
   ---------------------------------------------------------------------------

==================================
R07 First partition sign-offs
==================================

1. Runs
=======

``signoff run signoff/tdec_subdecoder.toml`` ran whole twice on the routed
partition of the make build. The first run was on the build before the
clock gate buffering and the Metal2 routing floor, the second on the build
of R06.

2. Result
=========

The first run failed three classes. The table gives the report lines.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Check
     - Report line
   * - clocks
     - slew/func/typ_1p20V_25C: 352.41 ps (at most 150), 1967 of 5585 pins
       over
   * - drc
     - rule/M1.e: 4 markers at y 395.47, where signal Metal1 ran beside the
       extrinsic SRAMs' top edge
   * - structure
     - an [[allow]] entry for lock-up latches that matched nothing, since the
       partition's chains no longer need one

The clock and DRC faults were fixed in the layout scripts (R06), and the
entry was removed. On the second run 26 checks passed, among them
equivalence, rtl, crossings, slack in every mode and corner, clocks,
electrical, routing, antenna, power, IR drop, DRC and LVS. The table gives
its main figures.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Measured
     - Limit
   * - Setup slack, worst mode and corner
     - +1.037 ns
     - 0
   * - Hold slack, worst mode and corner
     - +0.109 ns (fast)
     - 0
   * - Power over the virus window, 1.0 times
     - 32.06 mW
     -
   * - Static IR drop, worst rail
     - 0.065% (0.70 mV)
     - 0.8%
   * - Clock latency, skew of the partition's own registers
     - 2.396 ns, 0.277 ns
     -
   * - Cells (logic)
     - 20,834
     - 49,500 (1.5 x 33,000)

Three items were left. ``gatesim`` failed every run from a random start,
because the testbench judged the reset rules at the first clock edge, before
a reset with no falling edge had acted; the testbench now judges them once
the reset has acted (commit aa6f5c5), and all 88 gate-level simulations of the
partition passed afterwards. ``record`` failed because no record file existed
yet. ``mutants`` is open at 25 of 30 against 26, as listed.
