..
   ---------------------------------------------------------------------------
   r06_full_build.rst : both levels from RTL to GDS with make
   ---------------------------------------------------------------------------

=================================
R06 Both levels to GDS with make
=================================

1. Run
======

``make all`` at commit fce18a9 built the partition (WINDOW 16, inferred
clock gates) and then the top against the routed partition's views, through
GDS and hand-off views. Slow-corner figures use the flow SDC up to the clock
tree and the functional SDC with extracted parasitics after routing.

2. Result
=========

The table gives the figures of each stage.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - tdec_subdecoder
     - tdec_pool
   * - Cells after synthesis (registers)
     - 21,714 (5,585)
     - 15,750 own (3,609)
   * - Cells after routing, without fill
     - 28,479
     - 21,886
   * - Outline (um)
     - 1,609.92 x 1,625.40
     - 3,282.24 x 3,666.60 (12.03 mm2, aspect 1.12)
   * - Utilization at start / placed
     - 53.3% / 56.7%
     - 52.8% / 58.4% of the strip
   * - Placed WNS / TNS (ideal clocks)
     - +1.00 / 0 ns
     - +2.16 / 0 ns
   * - Global route overflow
     - 0
     - 0
   * - Router violations, first pass to final
     - 1,561 to 0
     - 987 to 0
   * - Antenna violations
     - 0
     - 0
   * - Routed WNS / TNS / hold (extracted)
     - +1.03 / 0 / +0.08 ns
     - +1.98 / 0 / +0.12 ns
   * - Insertion min / mean / max
     - 2.31 / 2.43 / 2.57 ns (budget 2.9)
     - 3.22 / 3.50 / 3.59 ns from the pin
   * - Partition clock pin arrival
     -
     - 0.96 ns (budget 1.8)
   * - Skew of the level's own registers
     - 0.26 ns
     - 0.37 ns
   * - SRAM clock advance
     - 0.07 to 0.10 ns
     - 0.05 to 0.06 ns

The IR check of the floorplanned top before placement read 5.36 mV (0.50%)
on VDD and 5.09 mV (0.47%) on VSS against 0.8%, with the plan's first power
estimate as load. That figure is an estimate.

3. Findings and fixes
=====================

Sign-off's clocks check on the first routed partition found a register clock
pin slew of 352 ps at the typical corner (limit 150 ps, 1,967 of 5,585 pins
over). The 577 inferred clock gates drove up to eight registers each,
spread over as much as 530 um. Each gate that drives more than one register
is now moved to its registers' centre and given a buffer before the tree is
built, and the worst clock pin slew fell to 127 ps at the slow corner
estimate. Sign-off's DRC found four M1.e markers where signal Metal1 ran
0.19 um above the extrinsic SRAMs' top edge; detailed routing now starts at
Metal2. Both fixes are in commit fce18a9, whose build this record gives.
