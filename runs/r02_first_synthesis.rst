..
   ---------------------------------------------------------------------------
   r02_first_synthesis.rst : cell counts and the choice of WINDOW
   ---------------------------------------------------------------------------

==================================
R02 First synthesis and WINDOW
==================================

1. Run
======

The partition and the engine alone were synthesized at the slow corner
(11.36 ns, 5% derate, 0.35 ns uncertainty), at WINDOW 16, 20 and 24, with and
without inferred clock gates. The top was synthesized with the partition as
a black box.

2. Result
=========

The table gives the counts, macros excluded.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Cells
     - Registers
     - Plan
   * - Partition, W = 20, no clock gating
     - 32,109
     - 6,060
     - 16,500 cells, 4,000 flops
   * - Engine alone, W = 20, no clock gating
     - 25,260
     - 5,006
     -
   * - Engine alone, W = 16 / 20 / 24, clock gating
     - 14,806 / 16,446 / 17,997
     - 4,232 / 5,006 / 5,778
     -
   * - Partition, W = 16, clock gating
     - 21,940
     - 5,585
     -
   * - Top's own logic
     - 15,703
     - 3,609
     - 13,000 cells, 2,500 flops

3. Decision
===========

Most of the engine is storage: three input slots and one alpha window of W
entries, with their read multiplexers. WINDOW moves the partition by about
1,600 cells a step of four, so no value in the accepted range reaches the
plan. WINDOW was set to 16, the value nearest the planned size. The
partition remains above its estimate and inside the locked ceiling of 33,000
cells. The flop count per partition (5,585) exceeds what four chains of
1,200 flops hold, which is listed as open.
