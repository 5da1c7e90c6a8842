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
       final DEF), build of run R20, whose final DEF of each level run R21
       rebuilt byte for byte
   * - ``tdec_subdecoder_ir_before.png``, ``tdec_subdecoder_ir_after.png``,
       ``tdec_pool_ir_before.png``, ``tdec_pool_ir_after.png``
     - ``make ir-maps IR_BEFORE_SUB=DIR IR_BEFORE_TOP=DIR``
       (``scripts/ir_drop_map.py``), run R14. Each takes the ``ir`` folders
       of two sign-off runs of ``--only power,ir``, the one before the
       hot-spot work given on the command line and the one after from
       ``build/signoff/tdec_subdecoder`` and ``build/signoff/tdec_pool``.
       Both rails of a level at 1.25 times the virus power of
       ``u_subdecoder_0``, the worst supply pin in 10 um bins (20 um at the
       pool), one colour scale for before and after, each rail's peak marked.
       At the pool each partition is filled with the drop at its supply pin.

``scripts/ir_drop_map.py`` draws with matplotlib, which is not part of the
machine's Python and is installed with ``python3 -m pip install
matplotlib``.
