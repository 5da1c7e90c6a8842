..
   ---------------------------------------------------------------------------
   README.rst : generated pictures and how they were made
   ---------------------------------------------------------------------------

========
Pictures
========

Every picture here is generated and was taken from the build of run R10.
The table gives each one with its generator.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Picture
     - Generator
   * - ``tdec_pool_routed.png``, ``tdec_subdecoder_routed.png``
     - ``make pictures`` (``scripts/routed_pictures.tcl`` on each level's
       final DEF)
   * - ``tdec_pool_ir_before_vdd.png``, ``_vss.png``
     - ``make pictures`` (``scripts/ir_map.tcl`` and
       ``scripts/ir_map_png.py`` on the IR check of the floorplanned top,
       colour scale to 8.64 mV)
   * - ``*_ir_after_*.png``
     - ``python3 scripts/ir_map_png.py build/signoff/LEVEL/ir/NET.voltage.csv
       1.0 PICTURE RAIL_V``, on sign-off's IR dump at 1.0 x virus power,
       colour scale to 1.0 mV, 10 um bins
