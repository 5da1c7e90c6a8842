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
     - ``make pictures`` (``scripts/routed_pictures.tcl`` on each level's
       final DEF), build of the release run R26
   * - ``tdec_pool_spares.png``, ``tdec_subdecoder_spares.png``
     - ``make pictures`` (``scripts/spare_map.py`` on each level's spare
       list and final DEF), build of the release run R26: the outline, its
       macros and each spare group's centre with a 100 um circle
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
``python3 -m pip install matplotlib``.
