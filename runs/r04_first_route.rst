..
   ---------------------------------------------------------------------------
   r04_first_route.rst : first clock tree and routing of both levels
   ---------------------------------------------------------------------------

==================================
R04 First clock tree and routing
==================================

1. Run
======

The clock tree, routing and finish stages ran on the placed WINDOW 20
partition, and on the top against that partition's views. Figures are at the
slow corner with the late derate, from extracted parasitics after routing.

2. Result
=========

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition
     - Top
   * - Setup WNS after routing
     - +1.16 ns
     - +1.44 ns
   * - Hold WNS after routing
     - +0.12 ns
     - +0.10 ns
   * - Router violations
     - 18, then 0 after the pin fix
     - 362,655, all on supply vias
   * - Antenna violations
     - 0
     - 0 (826 diodes at partition edges)
   * - Largest insertion
     - 2.27 ns (budget 2.9)
     - 3.14 ns; partition pin 0.98 ns (budget 1.8)
   * - Skew at the level's registers
     - 0.11 ns
     - 0.17 ns

Sign-off's slack, electrical, clocks, routing and antenna checks passed on
the routed partition (setup +1.12 ns, hold +0.13 ns).

3. Causes and fixes
===================

The partition's pins were placed on the Metal1 to TopMetal1 supply stacks at
the bottom rail, which gave 18 shorts and stopped extraction. The partition's
rows now stop one row short of its north and south edges, so no supply stack
lies under a pin.

At the top, the TopMetal2 to TopMetal1 via arrays were off the 5 nm grid
(355,146 markers), and arrays of adjacent tiles stood closer than the cut
spacing (3,984 cut shorts, 3,525 spacing). No signal net was involved; with
the arrays taken out of a copy the top routed with no violation. The grid
script now puts every TopVia2 cut on one lattice of 1.96 um pitch from the
die origin, with one array per overlap of a TopMetal2 shape and same-net
TopMetal1, which keeps the cuts on the grid and at least 1.06 um apart
(commit fce18a9, run R06).

Sign-off's port-buffer check failed 108 outputs and 4 inputs of the
partition, so every switching port now gets a buffer.
