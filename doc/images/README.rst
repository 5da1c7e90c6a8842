..
   ---------------------------------------------------------------------------
   README.rst : generated pictures and how they were made
   ---------------------------------------------------------------------------

========
Pictures
========

Every picture here is generated. The table gives each one with its
generator and the build it was taken from.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Picture
     - Generator
   * - ``tdec_pool_routed.png``, ``tdec_subdecoder_routed.png``
     - ``make pictures`` (``scripts/routed_pictures.py`` on the final DEF
       of the partition and of the ECO's pool), build of the release run
       R29 of release 1.4. The signal wires are
       drawn by layer and the supply grid is left out. At the pool each
       partition is drawn as its outline with the macros and dock fence of
       the partition's own DEF, so the four orientations can be told apart.
       The strip between the partition rows holds the pool's own wires and
       macros, and the pool's TopMetal1 wires that cross the south
       partitions are drawn pale. Cells are not drawn. Pins are marked
       outside the edge they sit on: stream inputs west, decoded output
       east, APB, clock and test south, and the supply taps north and south
       in red (VDD) and blue (VSS). The partition shows its macros, the
       logic band, the dock fence and its pins on the dock's south edge.
   * - ``tdec_pool_grid.png``, ``tdec_subdecoder_grid.png``
     - ``make pictures``, with the routed pictures, build of the release
       run R29. The level's own supply wires alone, by layer, over the
       outlines of the partitions and macros. The partitions' grid is not
       drawn at the pool, and their TopMetal1 straps lie under the pool's
       TopMetal2 straps.
   * - ``tdec_pool_spares.png``, ``tdec_subdecoder_spares.png``
     - ``make pictures`` (``scripts/spare_map.py`` on each level's spare
       list and final DEF, the pool's of the ECO), build of the release run
       R29: the outline, its macros and each spare group's centre with a
       100 um circle. The pool's list leaves out the 22 cells that the ECO
       took.
   * - ``tdec_subdecoder_ir_before.png``, ``tdec_subdecoder_ir_after.png``,
       ``tdec_pool_ir_before.png``, ``tdec_pool_ir_after.png``
     - ``make ir-before`` and then ``make ir-maps``
       (``scripts/ir_drop_map.py``) on the final DEF of each level of the
       release run R26. After: the ``ir`` folders of that run's sign-off
       (``build/signoff/tdec_subdecoder`` and ``build/signoff/tdec_pool``).
       Before: the ``ir`` folders of ``make ir-before`` on the same build
       (``build/signoff/LEVEL_ir_before``), whose layout lacks the local
       straps and the clock buffer spreading. Both rails of a level at
       1.25 times the virus power of ``u_subdecoder_0``, the worst supply
       pin in 10 um bins (20 um at the pool), one colour scale for before
       and after, each rail's peak marked. At the pool each partition is
       filled with the drop at its supply pin.

``scripts/ir_drop_map.py`` and ``scripts/spare_map.py`` draw with
matplotlib, which is not part of the machine's Python and is installed with
``python3 -m pip install matplotlib``. ``scripts/routed_pictures.py`` draws
the layout with KLayout's Python module and writes its labels with Pillow,
which that install brings along.
