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
       final DEF), build of the release run R24
   * - ``tdec_pool_spares.png``, ``tdec_subdecoder_spares.png``
     - ``make pictures`` (``scripts/spare_map.py`` on each level's spare
       list and final DEF), build of the release run R24: the outline, its
       macros and each spare group's centre with a 100 um circle
   * - ``tdec_subdecoder_ir_before.png``, ``tdec_subdecoder_ir_after.png``,
       ``tdec_pool_ir_before.png``, ``tdec_pool_ir_after.png``
     - ``make ir-maps IR_BEFORE_SUB=DIR IR_BEFORE_TOP=DIR IR_SUB=DIR
       IR_TOP=DIR`` (``scripts/ir_drop_map.py``) on the final DEF of each
       level of run R21. Each takes the ``ir`` folders of two sign-off runs:
       before the hot-spot work, the ``--only power,ir`` runs of R14; after
       it, the release sign-off of run R21 (``build/signoff/tdec_subdecoder``
       and ``build/signoff/tdec_pool`` of that run, the default of
       ``IR_SUB`` and ``IR_TOP``).
       Both rails of a level at 1.25 times the virus power of
       ``u_subdecoder_0``, the worst supply pin in 10 um bins (20 um at the
       pool), one colour scale for before and after, each rail's peak marked.
       At the pool each partition is filled with the drop at its supply pin.
       They were not redrawn for the layout of R24.

``scripts/ir_drop_map.py`` and ``scripts/spare_map.py`` draw with
matplotlib, which is not part of the machine's Python and is installed with
``python3 -m pip install matplotlib``.
