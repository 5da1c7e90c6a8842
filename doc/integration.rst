..
   ---------------------------------------------------------------------------
   integration.rst : notes for placing the pool in the chip
   ---------------------------------------------------------------------------

=========================================
Glenwood-TDEC integration notes
=========================================

1. Design
=========

Glenwood-TDEC is delivered as one hard block, ``tdec_pool``, which contains
four placed copies of the hard partition ``tdec_subdecoder``. It sits
between the HARQ combiner to the west and the MAC interface to the east, and
it is controlled over APB from the south. The block is built in IHP SG13G2
for 88 MHz at the slow corner (1.08 V, 125 C). Its ports, stream formats and
registers are specified in the Glenwood-TDEC interface specification, and
its floorplan, clock tree and power grid in the Glenwood-TDEC
specification, sections 7 to 9.

At the planned cell area the block is 3,282.24 um wide and 3,254.58 um
high. The width is fixed by the macros, and the height follows the final
netlist (Glenwood-TDEC specification, section 7.2). The block uses all
metal layers up to TopMetal2, so no chip wire may cross it.

2. Clocks and resets
====================

The core clock enters at ``clk`` in the centre of the south edge. It must be
the same clock that runs the HARQ combiner and the MAC interface, because
the stream budgets of section 3 assume that both neighbours balance their
clock trees to this block's mean clock arrival. The insertion delay from the
``clk`` pin to any register or macro clock pin is at most 5.0 ns at the slow
corner and nominal supply, and at most 5.1 ns with the supply drop of the
final IR map at 1.25 times the power-virus power. The measured mean arrival
is given in the run record of the sign-off run and is the figure to balance
to.

The APB clock ``pclk`` (50 MHz) is asynchronous to ``clk`` and needs no
relation to it. Both resets, ``rst_n`` and ``presetn``, may be asserted
asynchronously and are released through synchronizers inside the block, so
the chip need not synchronize them. Each may be used alone, and the other
domain keeps running. After a core reset the block realigns the two input
streams to the HARQ combiner by itself, using the descriptor header flag,
the transport-block start flag and the tags (interface specification,
section 5.3), so the combiner needs no reset or restart of its own.

3. Port budgets
===============

The table gives the external delay of each interface, counted from the mean
clock arrival at this block's registers. A neighbour's register that
launches into an input has the input delay for its clock-to-output and its
wire to the pin. A neighbour's register that captures an output needs the
output delay for its wire and its setup. The figures hold at the slow
corner, and hold checks use 0 ns at both ends.

.. list-table::
   :header-rows: 1
   :widths: 28 10 12 12 12 26

   * - Ports
     - Edge
     - Input (ns)
     - Output (ns)
     - Load (fF)
     - Notes
   * - ``desc_*``, ``llr_*``
     - west
     - 4.0
     - 4.0
     - 10
     - adjacent HARQ combiner
   * - ``dec_*``
     - east
     - 5.7
     - 5.7
     - 20
     - MAC interface, farther away
   * - ``apb_*``
     - south
     - 9.0
     - 9.0
     - 10
     - counted on ``pclk``
   * - ``scan_in``, ``scan_out``
     - south
     - 12.0
     - 12.0
     - 10
     - ``shift`` mode only

Each input is assumed to be driven by ``sg13g2_buf_2``. The inputs are
registered at the pins and the outputs leave from registers. The one
exception is ``dec_tready``, which drives only the load enable of the output
buffer, so its path inside the block stays short. The clocks, resets,
``scan_en`` and ``test_mode`` are not timed as data ports.

4. Supply
=========

The block's only supply pins are twelve tap shapes on TopMetal2, six per
rail. Three of each rail lie on the north edge and three on the south edge,
at about one sixth, one half and five sixths of the width. The chip grid
must connect to all twelve. The first estimate of the block's power during
the power-virus load is about 150 mW, that is about 29 mA per tap at 1.25
times that load (an estimate, before any netlist). The specification's
limit of 2% static drop per rail is counted from the taps, so the chip
grid's own drop up to the taps comes on top of it.

5. Test
=======

The table gives the test ports and how each mode sets them.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Port
     - Use
   * - ``test_mode``
     - 0 in functional use and BIST. 1 in scan shift and capture, which
       clocks the APB domain from ``clk`` and passes both resets straight
       through their synchronizers.
   * - ``scan_en``
     - 1 to shift, 0 to capture and in functional use.
   * - ``scan_in[19:0]``, ``scan_out[19:0]``
     - 20 chains of at most 1,200 flops each. Bits 4k to 4k + 3 carry the
       four chains of ``u_subdecoder_k``, and bits 16 to 19 the four chains
       of the top logic.
   * - ``clk``
     - shift clock, 25 MHz.

Both resets must be held released while shifting. Memory BIST needs no
test port. It is started by a write to the ``BIST_CTRL`` register while
the pool is idle, runs at the core clock and reports one pass and one fail
bit per macro (interface specification, section 6).

6. Hand-off views
=================

The block is handed over as views of both levels, the partition
``tdec_subdecoder`` and the top ``tdec_pool``. ``make views`` builds them
from a clean checkout, running the flow of both levels as far as it needs
to, and copies them to ``build/views/``. The table lists the files, where
LEVEL is the level's name.

.. list-table::
   :header-rows: 1
   :widths: 12 38 50

   * - View
     - File
     - Content
   * - GDS
     - ``LEVEL.gds``
     - final layout, the top with the partition's layout merged in
   * - LEF
     - ``LEVEL.lef``
     - abstract with pins, obstructions and supply pins
   * - Liberty
     - ``LEVEL_slow_1p08V_125C.lib``, ``LEVEL_typ_1p20V_25C.lib``,
       ``LEVEL_fast_1p32V_m40C.lib``
     - timing model at each corner
   * - Netlist
     - ``LEVEL.v``
     - final netlist with scan
   * - SPEF
     - ``LEVEL.spef``
     - parasitics extracted from the final routing
   * - SDC
     - ``LEVEL.sdc``
     - ``func`` constraints, with the port budgets resolved against the
       routed tree's mean clock arrival

The constraints of the ``bist`` and ``shift`` modes stand in the
repository's ``constraints/`` folder.
