..
   ---------------------------------------------------------------------------
   r03_first_placement.rst : first floorplan and placement of both levels
   ---------------------------------------------------------------------------

=====================================
R03 First floorplan and placement
=====================================

1. Run
======

Both levels were floorplanned, gridded and placed with the scripts as they
then stood, on the WINDOW 20 netlists, with scan flops, scan chains stitched by
location and the flow SDC at the slow corner.

2. Result
=========

.. list-table::
   :header-rows: 1

   * - Level
     - Cells placed
     - Outline (um)
     - Placed utilization
     - WNS
     - TNS
   * - tdec_subdecoder
     - 36,607
     - 1,609.92 x 1,746.36
     - 55.5%
     - +1.10 ns
     - 0
   * - tdec_pool
     - 19,644
     - 3,282.24 x 3,923.64
     - 55.2%
     - +1.30 ns
     - 0

3. Findings
===========

With the two march engines fenced into the dock, 9% of the partition was
over routing capacity, with a peak of 1,132% beside the dock, because their
64-bit buses run to the banks' pin edges. Left to the placer, they sit at
those edges and the overflow is gone, so the dock now holds the boundary
registers and the BIST start and result logic only.

At a fixed strip height of 250 um the top's logic spilled into the edge
margins. The strip height is now derived from the top's cell area (310 um).

The outline is derived from the netlist at 53% starting utilization, so the
partition is taller than the plan's 1,440 um, and the die is taller than
3,250 um with an aspect ratio of 1.2.

The IR check of the floorplanned top, with the plan's first power estimate
on the partitions and the top's 20 mW on its SRAMs, read 0.51% on VDD and
0.48% on VSS against 0.8%, which confirms that the north-south TopMetal2
straps carry the taps' current to the die centre (R8). These figures are
estimates.
