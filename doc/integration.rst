..
   ---------------------------------------------------------------------------
   integration.rst : datasheet for placing the pool in the chip
   ---------------------------------------------------------------------------

=========================================
Glenwood-TDEC integration datasheet
=========================================

1. Design
=========

Glenwood-TDEC is delivered as one hard block, ``tdec_pool``, which contains
four placed copies of the hard partition ``tdec_subdecoder``
(``u_subdecoder_0`` to ``u_subdecoder_3``). It sits between the HARQ
combiner to the west and the MAC interface to the east, and it is
controlled over APB from the south. The block is built in IHP SG13G2 for
88 MHz at the slow corner (1.08 V, 125 C). Its ports, stream formats and
registers are specified in the Glenwood-TDEC interface specification, and
its floorplan, clock tree and power grid in the Glenwood-TDEC
specification, sections 7 to 9.

Release 1.6 hands over the partition of release 1.3 and a pool laid out
from release 1.6's RTL. The partition is built from ``rtl/``, which holds
release 1.3's RTL. The pool is synthesized, placed and routed by its own
flow from a copy of ``rtl/`` in ``build/tdec_pool/rtl``, to which ``make
pool-rtl`` applies the three patches of ``eco/`` in order:
``descriptor_fields.patch`` (release 1.4), ``code_block_sizes.patch``
(release 1.5) and ``intake_resync.patch`` (release 1.6). What they change
at the ports and registers is part of the interface specification.

Figures measured on the layout come from run R37, the release sign-off of
release 1.6 (``make signoff SIGNOFF_FLAGS=--release`` of commit afabcc5),
which laid out both levels from the RTL, wrote the views and ran the
sign-off of both levels and the own checks (``make views``, ``make
model-timing`` and ``make flat-timing`` among them). Both levels ended
SIGNOFF PASS and every own check passed. A table that takes a figure from
an earlier run names it. Figures that rest on the kit's SRAM models are
marked as estimates where those models are abstract (section 10).

2. Outline and pins
===================

2.1 Outline
-----------

The block is a rectangle of 3,282.24 um by 3,662.82 um (12.02 mm2), with
its origin at the lower left corner. The width is fixed by the macros. The
height follows the pool's own cell area through the height of the strip
(Glenwood-TDEC specification, section 7.3), so it is 3.78 um lower than
the outline at RTL freeze.
Signals use Metal1 to TopMetal1, and TopMetal2 carries only the supply. The
LEF obstructs every layer from Metal1 to TopMetal2 over the whole outline,
so no chip wire may cross the block, and the chip grid connects only at the
twelve taps of section 5.

2.2 Pin map
-----------

Every signal pin is a rectangle 0.20 um wide and 0.72 um deep at the die
edge, and the pins of one interface are spread over the layers given. The
table gives the span of each interface along its edge, as x for the south
edge and y for the west and east edges, from the LEF and DEF of run R37.
The exact position of each pin is in the LEF.
A Metal2 pin and a Metal4 pin of the south edge often share one x.

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 20 40

   * - Ports
     - Bits
     - Edge
     - Layers
     - Span (um)
   * - ``desc_tdata``, ``desc_tvalid``, ``desc_tlast``, ``desc_tready``
     - 67
     - west
     - Metal3, Metal5
     - y 1,766.52 to 1,907.64
   * - ``llr_tdata``, ``llr_tvalid``, ``llr_tlast``, ``llr_tready``
     - 67
     - west
     - Metal3, Metal5
     - y 1,695.96 to 1,903.44
   * - ``dec_tdata``, ``dec_tvalid``, ``dec_tlast``, ``dec_tuser``,
       ``dec_tready``
     - 44
     - east
     - Metal3, Metal5
     - y 1,710.24 to 1,833.72
   * - ``apb_paddr``, ``apb_pwdata``, ``apb_pwrite``
     - 45
     - south
     - Metal2, Metal4
     - x 1,041.60 to 2,106.24
   * - ``apb_prdata``
     - 32
     - south
     - Metal2, Metal4
     - x 1,547.52 to 1,933.44
   * - ``apb_psel``, ``apb_penable``, ``apb_pready``, ``apb_pslverr``
     - 4
     - south
     - Metal2
     - x 2,040.00 to 2,085.12
   * - ``scan_in``, ``scan_out``
     - 24 + 24
     - south
     - Metal2, Metal4
     - x 1,044.48 to 1,818.24
   * - ``clk``
     - 1
     - south
     - Metal4
     - x 1,641.12
   * - ``pclk``
     - 1
     - south
     - Metal2
     - x 1,661.76
   * - ``scan_en``, ``test_mode``
     - 2
     - south
     - Metal2
     - x 1,619.52 and 1,662.72
   * - ``presetn``, ``rst_n``
     - 2
     - south
     - Metal2
     - x 1,713.60 and 2,180.16

The south pins lie between x 1,041.60 and 2,180.16, within 600 um of the
centre, and the nearest to ``clk`` are 20.64 um from it on either side.

3. Clock
========

3.1 Clock pin
-------------

The core clock enters at ``clk``, a Metal4 pin at the centre of the south
edge (x = 1,641.12 um), with 20 um kept free on either side. It must be the
clock that runs the HARQ combiner and the MAC interface, because the port
budgets of section 4 count from this block's mean clock arrival and assume
that both neighbours balance their trees to it. Inside the block a trunk
climbs the column channel to a hub in the middle of the die, which drives
the four partition clock pins and the pool's own registers. The APB clock
``pclk`` (50 MHz) is asynchronous to ``clk`` and needs no relation to it.
In scan shift and capture the APB registers take ``clk`` through the
block's clock multiplexer, whose test input hangs on the tap of the core's
tree where those registers meet the core registers' mean arrival.

3.2 Insertion at the stream registers
-------------------------------------

The table gives the clock arrival from the ``clk`` pin at the registers
that take the stream inputs and drive the stream outputs, with the 5% early
and late derates applied. The early and late columns give the earliest and
latest arrival over the registers, and the mean is the average of the
midpoint between early and late of each register. The port budgets count
from that mean over all of the pool's own registers on ``clk``, which is
the first row of each corner, and the HARQ combiner and the MAC interface
balance their trees to it. The mean of each group of stream registers lies
between 10 ps before it and 6 ps after it, the furthest at the ``dec_*``
registers at the slow corner. Each corner is timed flat with its own RC
corner (section 8.2), and the arrival includes the delay of the
``sg13g2_buf_2`` that the constraints put on ``clk``. The figures come from
run R37 (``make model-timing``, the lines starting with ``arrival``).

.. list-table::
   :header-rows: 1
   :widths: 30 14 12 12 12 12

   * - Registers
     - Corner
     - Count
     - Early (ns)
     - Mean (ns)
     - Late (ns)
   * - all pool registers on ``clk``
     - slow
     - 3,526
     - 3.034
     - 3.553
     - 4.007
   * - ``desc_*`` registers
     - slow
     - 67
     - 3.303
     - 3.544
     - 3.758
   * - ``llr_*`` registers
     - slow
     - 66
     - 3.307
     - 3.559
     - 3.787
   * - ``dec_*`` registers
     - slow
     - 44
     - 3.318
     - 3.543
     - 3.785
   * - all pool registers on ``clk``
     - typical
     - 3,526
     - 1.851
     - 2.169
     - 2.446
   * - ``desc_*`` registers
     - typical
     - 67
     - 2.010
     - 2.163
     - 2.297
   * - ``llr_*`` registers
     - typical
     - 66
     - 2.012
     - 2.172
     - 2.316
   * - ``dec_*`` registers
     - typical
     - 44
     - 2.019
     - 2.160
     - 2.315
   * - all pool registers on ``clk``
     - fast
     - 3,526
     - 1.174
     - 1.377
     - 1.553
   * - ``desc_*`` registers
     - fast
     - 67
     - 1.276
     - 1.377
     - 1.464
   * - ``llr_*`` registers
     - fast
     - 66
     - 1.277
     - 1.378
     - 1.471
   * - ``dec_*`` registers
     - fast
     - 44
     - 1.277
     - 1.368
     - 1.469

The ``dec_*`` registers do not share one arrival: at the slow corner it
runs from 3.318 ns, early, to 3.785 ns, late, over the 44 registers. The
output budget of section 4 counts from the pool's mean and
not from theirs.

3.3 Insertion cap and droop allowance
-------------------------------------

The insertion delay from the ``clk`` pin to any register or SRAM clock pin,
through the partitions, is capped at 5.1 ns at the slow corner. Buffer delay
follows supply drop almost one for one, and the cap keeps 2% for droop on
the tree, so the block holds its late-derated slow-corner insertion to
5.1 / 1.02 = 5.0 ns at nominal supply, and 0.1 ns is left for droop. The
droop meant here is the static drop inside the block, from the taps to the
cells, within the budget of section 5.3. Drop of the chip grid ahead of the
taps is not part of it, and it stretches this block's tree as much as the
chip's own.

The table gives the figures of run R37 at the slow corner, from the flat
timing of both levels with the maximum RC extraction that the slow corner
is signed off with (``make flat-timing``, with ``IR_TOP`` and ``IR_SUB``
naming the ``ir`` folders of that run's sign-off of each level). The
largest insertion lies at a register of the pool's own logic
(``u_hd_collector.pending_addr[38]``), and the latest arrival of the skew
at a register inside ``u_subdecoder_3`` (``command_sequence[3]``). The skew
is 0.220 ns at the typical corner and 0.148 ns at the fast one, each with
its own RC extraction (section 8.2).

The droop figure scales the delay of each clock cell by its local drop on
both rails at 1.25 times the virus power, from the IR dumps of the same
run's sign-off of both levels (section 5.3), and is an estimate (section
10). The worst of the 9,211 clock cells sees 7.62 mV on the two rails
together at 1.25 times, and the droop adds 23 ps to the largest insertion.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Measured (ns)
     - Limit (ns)
   * - Largest insertion, nominal supply
     - 4.007
     - 5.0
   * - Largest insertion, each clock cell at its drop
     - 4.030
     - 5.1
   * - Skew over the registers and SRAM clock pins of the four partitions
     - 0.329
     - 0.8

4. Port budgets
===============

The table gives the external delay of each interface in each mode, counted
from the mean arrival of the clock named at the block's own registers
(section 3.2 gives it for ``clk``). A
neighbour's register that launches into an input has the input delay for
its clock-to-output and its wire to the pin, and a neighbour's register
that captures an output needs the output delay for its wire and its setup.
Every input is assumed to be driven by ``sg13g2_buf_2`` and every minimum
delay is 0 ns, so hold is checked with no help from the outside. The modes
are set by ``test_mode`` and ``scan_en`` (section 7.1).

.. list-table::
   :header-rows: 1
   :widths: 26 10 14 14 14 10

   * - Ports
     - Edge
     - Clock
     - ``func``, ``bist`` (ns)
     - ``shift`` (ns)
     - Load (fF)
   * - ``desc_*``, ``llr_*``
     - west
     - ``clk``
     - 4.0
     - 12.0
     - 10
   * - ``dec_*``
     - east
     - ``clk``
     - 5.7
     - 12.0
     - 20
   * - ``apb_*``
     - south
     - ``pclk`` (``clk`` in ``shift``)
     - 9.0
     - 12.0
     - 10
   * - ``scan_in``, ``scan_out``
     - south
     - ``clk``
     - 4.0
     - 12.0
     - 10

The core clock period is 11.36 ns in ``func`` and ``bist`` and 40 ns in
``shift``, and ``pclk`` is 20 ns. Outside ``shift`` the scan ports are held
still by the tester and are timed to the stream budget only so that no path
is left open. The inputs are registered at the pins and the outputs leave
from registers, except ``dec_tready``, which drives only the load enable of
the output buffer. The clocks, the resets, ``scan_en`` and ``test_mode``
are not timed as data ports. Both resets are bounded to one core period
from the pin to every synchronizer (40 ns in ``shift``).

5. Supply
=========

5.1 Taps
--------

The block's only supply pins are twelve 18 um square tap shapes on
TopMetal2, six per rail, three on the north edge and three on the south
edge near one sixth, one half and five sixths of the width. Each tap
touches the die edge, so the chip grid reaches it on TopMetal2 from outside
the outline, and it must connect to all twelve.

5.2 Current under the virus load
--------------------------------

Over the window of the testbench's power-virus run, in which all four
engines are mid-block and the next blocks fill the other banks, the block
draws 143.35 mW at the slow corner in run R37: 14.43 mW in the pool's
own logic and 32.23 mW in each partition copy. That copy's figure is the
most of the partition's power runs on the four instances' activity, which
the build derives and the pool's sign-off includes. That is 132.7 mA per
rail at 1.0 times the virus power and 165.9 mA at the 1.25 times that the
IR limit is set at. These are estimates (section 10), from sign-off's
``power`` and ``ir`` checks of both levels and ``scripts/tap_currents.py``
on the pool's IR dump.

The table gives the centre of each tap and the current through it in run
R37, from the static solution of the pool's grid with the chip grid taken as
ideal at the taps. The taps of a rail do not share its current evenly, and
the north VSS taps carry 27.7 to 33.0 mA at 1.0 times against 14.0 to
14.6 mA at the south ones.

.. list-table::
   :header-rows: 1
   :widths: 10 10 18 18 22 22

   * - Tap
     - Rail
     - x (um)
     - y (um)
     - 1.0 x virus (mA)
     - 1.25 x virus (mA)
   * - N1
     - VDD
     - 457.92
     - 3,653.82
     - 22.05
     - 27.57
   * - N2
     - VSS
     - 539.52
     - 3,653.82
     - 32.96
     - 41.21
   * - N3
     - VDD
     - 1,600.32
     - 3,653.82
     - 21.89
     - 27.37
   * - N4
     - VSS
     - 1,681.92
     - 3,653.82
     - 29.08
     - 36.36
   * - N5
     - VDD
     - 2,661.12
     - 3,653.82
     - 24.43
     - 30.54
   * - N6
     - VSS
     - 2,742.72
     - 3,653.82
     - 27.69
     - 34.62
   * - S1
     - VSS
     - 498.72
     - 9.00
     - 14.40
     - 18.00
   * - S2
     - VDD
     - 580.32
     - 9.00
     - 21.83
     - 27.29
   * - S3
     - VSS
     - 1,559.52
     - 9.00
     - 14.56
     - 18.20
   * - S4
     - VDD
     - 1,641.12
     - 9.00
     - 20.62
     - 25.78
   * - S5
     - VSS
     - 2,620.32
     - 9.00
     - 14.02
     - 17.52
   * - S6
     - VDD
     - 2,701.92
     - 9.00
     - 21.90
     - 27.38
   * - all six
     - VDD
     -
     -
     - 132.73
     - 165.91
   * - all six
     - VSS
     -
     -
     - 132.72
     - 165.91

5.3 IR budget
-------------

The specification allows 2% static drop per rail at 1.25 times the
power-virus power, and this budget runs from the taps to the cells. It is
shared as 1.0% for the pool's own metal, from the taps to the partition pins
and the pool's cells, and 1.0% inside each partition, which is 0.8% of each
at 1.0 times the virus power. The chip grid's own drop up to the taps is not
part of it and comes on top, so the chip must budget its grid to the taps
separately and add both when it sets the supply at the cells.

The table gives the worst static drop of each level at 1.0 times the virus
power, from sign-off's ``ir`` checks of run R37: the pool's,
with each partition copy counted at the derived entry of section 5.2, and
the worst of the partition's runs on the four instances' activity. These
are estimates (section 10). The pool's check feeds each rail at the centres
of its six taps (section 5.2), and the own check of the pool's IR sources
against its taps passes in run R37.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Level
     - VDD
     - VSS
     - Limit
   * - ``tdec_pool``, taps to cells and partition pins
     - 3.63 mV, 0.34%
     - 2.11 mV, 0.20%
     - 0.8%
   * - ``tdec_subdecoder``, pins to cells
     - 0.36 mV, 0.03%
     - 0.34 mV, 0.03%
     - 0.8%
   * - Sum at 1.25 times
     - 4.99 mV, 0.46%
     - 3.07 mV, 0.28%
     - 2.0%

6. Resets and start-up
======================

Each clock domain has an active-low reset: ``rst_n`` for the ``clk``
domain, which takes the pool's own logic and the four partitions, and
``presetn`` for the ``pclk`` domain, which is the APB slave. In every mode
each reset is asserted asynchronously and released through a two-stage
synchronizer, so its release takes effect after two rising edges of the
domain's clock. The synchronizers have no test-mode bypass, and their flops
are on no scan chain. The chip need not synchronize either reset, and each
may be used alone while the other domain keeps running. The outcome of each
reset alone is given in the Glenwood-TDEC interface specification,
section 5.

The table gives the rules of each domain at start-up and at every later
reset.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Domain
     - Rule
   * - ``clk``, ``rst_n``
     - The clock may run or stop while ``rst_n`` is low. After the release
       ``desc_tready`` and ``llr_tready`` rise within four ``clk`` cycles,
       and ``dec_tvalid`` stays low until a decoded block is ready. The
       intake realigns the two input streams to one transport block by
       itself, whichever stream the source presents first (interface
       specification, section 5.3), so the HARQ combiner needs no reset of
       its own. A core reset during memory BIST stops the test and clears
       its results.
   * - ``pclk``, ``presetn``
     - After the release the slave holds the first access with
       ``apb_pready`` low until the core's acknowledge has been low for 32
       ``pclk`` cycles, about 40 wait states, and then completes it. This
       holds for a ``clk`` of at least 12.5 MHz at a 50 MHz ``pclk``.
   * - Power-up
     - Both resets must be asserted while the supply comes up. Each may be
       released before or after its clock starts, and the release takes
       effect on the second edge of that clock after both. The two may be
       released in either order.
   * - ``shift``
     - With ``test_mode`` at 1 the ``pclk`` domain runs on ``clk``, so its
       release also takes two ``clk`` edges. Both resets must be released,
       and two ``clk`` edges given with ``test_mode`` at 1, before the
       first shift, and both must stay released while shifting and
       capturing. A reset asserted during test clears the registers of its
       domain.

7. Test interface
=================

7.1 Ports and modes
-------------------

The table gives the test ports and how each mode sets them.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Port
     - Use
   * - ``test_mode``
     - 0 in functional use and BIST. 1 in scan shift and capture, which
       clocks the APB domain from ``clk`` through the block's clock
       multiplexer.
   * - ``scan_en``
     - 1 to shift, 0 to capture and in functional use. It holds every
       clock gate open while shifting.
   * - ``scan_in``, ``scan_out``
     - chain inputs and outputs, timed at 12 ns against the 40 ns shift
       clock
   * - ``clk``
     - shift and capture clock, 25 MHz

7.2 Scan chains
---------------

Every register but the reset synchronizers' flops is a scan flop in full
scan and lies on a chain, and the spare flops (section 11.1) stay off the
chains. The block brings out 24 chains on ``scan_in[23:0]`` and
``scan_out[23:0]``: bits 5k to 5k + 4 carry the five chains of
``u_subdecoder_k``, and bits 20 to 23 the four chains of the pool's own
logic. The partition chains hold 1,117 flops each and the pool's own
chains 916 each, counted along the scan path of the final netlists of run
R37, all within the plan's 1,200. Chain 23 also holds one lock-up latch. A
full load at 25 MHz takes the longest chain times 40 ns, about 45 us.

7.3 Memory BIST
---------------

Memory BIST needs no test port. It is started by writing 1 to
``BIST_CTRL[0]`` (0x008) over APB while the pool is idle, and the start is
refused with ``apb_pslverr`` otherwise. The march runs at the core clock
and takes about 143,400 ``clk`` cycles, 1.63 ms at 88 MHz. In the
testbench's ``bist`` run of the pool's sign-off of run R37 the test ended
143,264 to 143,413 cycles after its start. ``STATUS[1]`` (0x004) is high
while it runs and ``STATUS[2]`` is set at its end, when ``BIST_PASS``
(0x00C) and ``BIST_FAIL`` (0x010) hold one bit per macro.
The start rules and the bit order are given in the interface
specification, section 6.

8. Hand-off views
=================

8.1 Files
---------

``make views`` builds the views of both levels from a clean checkout,
running the flow as far as it needs to, and copies them to
``build/views/``. It stops with a message naming any IR map that is
missing. The pool's views are those of its layout in ``build/tdec_pool``.
The table lists the files, where LEVEL is ``tdec_subdecoder`` or
``tdec_pool``.

.. list-table::
   :header-rows: 1
   :widths: 12 40 48

   * - View
     - File
     - Content
   * - GDS
     - ``LEVEL.gds``
     - final layout, the pool with the partition's layout merged in
   * - LEF
     - ``LEVEL.lef``
     - abstract with signal pins, obstructions and supply pins
   * - Liberty
     - ``LEVEL_slow_1p08V_125C.lib``, ``LEVEL_typ_1p20V_25C.lib``,
       ``LEVEL_fast_1p32V_m40C.lib``
     - timing model at each corner, each written in a session of its own
       with only that corner loaded, with the guard band of section 9.1
   * - Netlist
     - ``LEVEL.v``
     - final netlist with scan, the pool with the partition as a cell
   * - SPEF
     - ``LEVEL_max.spef``, ``LEVEL_nom.spef``, ``LEVEL_min.spef``
     - parasitics of the final routing at each RC corner
   * - SDC
     - ``LEVEL_func.sdc``, ``LEVEL_bist.sdc``, ``LEVEL_shift.sdc``
     - constraints of each mode, with the port budgets written against
       the routed tree's mean arrival
   * - IR maps
     - ``LEVEL_ir_before.png``, ``LEVEL_ir_after.png``
     - static drop of both rails side by side at 1.25 times virus power,
       before and after the hot-spot work, on one colour scale a level
   * - Spare cells
     - ``LEVEL_spares.csv``
     - every spare cell with its group, master, lower-left corner in the
       level's own coordinates and orientation (section 11)

The IR maps are drawn by ``make ir-maps`` and kept in the repository, so
``make views`` copies them as they are. The maps after the hot-spot work
come from the IR checks of a release sign-off. The maps before it come from
sign-off's power and IR checks on the same layout with the level's local
straps taken out of the grid and the spread clock buffers put back where
the tree builder placed them (``make ir-before``), on the same virus
workload. Those buffers keep their routed nets through Metal1 bridges to
their old places, which adds 0.03 mW to the partition.

The partition's maps are drawn on its layout in run R26, whose IR figures
run R37 repeats. The table gives the worst drop of each rail at 1.0 times
the virus power.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Level, rail
     - Before the hot-spot work
     - After, released layout
   * - Partition, VDD
     - 0.593 mV (0.055%)
     - 0.356 mV (0.033%)
   * - Partition, VSS
     - 0.730 mV (0.068%)
     - 0.341 mV (0.032%)

The work took out 9 TopMetal1 and 13 Metal5 strap pieces with 2,515 vias
from the partition's dock and put back 44 clock buffers of its dock fence
(up to 102.1 um). Where a buffer's old place now holds a cell of its own
net, it stands on the nearest free site instead (22 buffers, within
17.2 um).

The pool's two maps, which ``make views`` hands over with the others, are
drawn on release 1.3's pool layout (run R26) and not on the layout of
release 1.6, for which neither map has been drawn. The pool's drop as
released is given in section 5.3.

The maps show each rail at 1.25 times the virus power, the worst supply
pin in each bin, on one colour scale for both states of a level, so their
peaks are 1.25 times the table's.

.. figure:: images/tdec_subdecoder_ir_before.png
   :width: 100%

   ``tdec_subdecoder`` before the hot-spot work, run R26 (``make
   ir-before``): peaks 0.74 mV on VDD and 0.91 mV on VSS at 1.25 times the
   virus power of ``u_subdecoder_0``, both in the dock east of the
   extrinsic macros (1423, 113 um and 1457, 110 um).

.. figure:: images/tdec_subdecoder_ir_after.png
   :width: 100%

   ``tdec_subdecoder`` as released, run R26 (release sign-off): peaks
   0.45 mV on VDD at a clock leaf buffer (368, 416 um) and 0.43 mV on VSS
   (568, 768 um); the dock's hot spot is gone.

8.2 Corners
-----------

Each timing corner is characterized with the RC corner that moves it the
same way, as sign-off times it. The nominal parasitics are the extraction
of the flow's own rules. The kit's maximum and minimum rule sets lie 11% in
capacitance and 12% in resistance either side of its nominal set, so the
outer SPEF files are the nominal extraction with their units scaled by
those figures. The table gives the pairs.

.. list-table::
   :header-rows: 1
   :widths: 26 16 12 16 30

   * - Liberty corner
     - Supply
     - Cells
     - SRAMs
     - SPEF, capacitance and resistance
   * - ``slow_1p08V_125C``
     - 1.08 V
     - 125 C
     - 125 C
     - ``max``, 1.11 and 1.12
   * - ``typ_1p20V_25C``
     - 1.20 V
     - 25 C
     - 25 C
     - ``nom``, 1.0
   * - ``fast_1p32V_m40C``
     - 1.32 V
     - -40 C
     - -55 C
     - ``min``, 0.89 and 0.88

The views of both levels are written with ideal input edges and no driving
cell, since the level above drives the pins with its own cells. The views
are taken with ``scan_en`` free, so they hold the scan paths too, and a
timer warns where the level above ties ``scan_en``. The clock-to-output of
each fast view is the fast one. In the guarded views of run R37 (section
9), at the smallest load and the sharpest clock edge, the early
clock-to-output is 1.47 ns at the partition's ``hd_valid`` against 3.93 ns
in the slow view, and 1.87 ns at the pool's ``dec_tvalid`` against
4.94 ns.

9. Timing views against flat timing
===================================

``make model-timing`` checks the timing views of both levels against the
layout they stand for, and ``make signoff`` runs it among the own checks.
At each corner it times the pool once with the partition's Liberty and LEF,
and once flat with both netlists and their parasitics of the corner's RC
rules (``read_spef -path`` for each copy). For every partition pin it
takes the worst path from a register of the pool's own logic into the pin,
or from the pin to such a register, and compares the slack of the two
sessions, read to 0.01 ps. A view that reads any such path better than
flat timing fails the check; nothing is allowed for rounding or
interpolation.

9.1 Guard band
--------------

The timer writes each output of a view as two clock-to-output groups, a
late one and an early one (the early one marked by an ``sdf_cond``), and
takes the later for setup and the earlier for hold. Their delay and
transition tables are resampled from the output driver's own on load points
of the view's, and read between those points by linear interpolation. On
the layout of run R21 the partition's views as the timer wrote them gave
output transitions at the pool's loads up to 2.9% below flat timing (some
falling edges up to 0.8% above), and early arrivals up to 0.4 ps later than
flat timing. A faster transition shortens the pool's next cell, so the
slow view read the setup of ``hd_valid`` on ``u_subdecoder_0`` 2.62 ps
better than flat timing, and the pool's views read up to 1.6 ps better on
their ports.
Against those views the check fails 16 of its 48 items.

The views that the build hands over and that sign-off reads therefore carry
a guard band, added to each view as the timer wrote it
(``LEVEL_CORNER.model.lib``, kept in the build folder):

- late clock-to-output groups: delay +5 ps, output transition +5%;
- early clock-to-output groups: delay -5 ps, output transition -5%;
- setup and hold constraints of the inputs: +5 ps.

Each check then moves away from the layout towards pessimism. The margins
are a little under twice the largest transition error and over ten times
the largest arrival error found on R21's layout, and were set from those
figures. The tables of section 9.2 check them on the layout of run R37.
The clock latency groups, pulse widths and minimum period are left as the
timer wrote them, since the top's tree is balanced to that latency. The
guard band stops the build, and writes no view, where the timer's view has
a group or table that it has no rule for, an output without both groups, or
an early group later than its late one.

The pool's layout reads the guarded views in every stage but global
placement, which keeps the views as the timer wrote them (run R24, section
3), so the pool is repaired, signed off and handed over against the same
partition. The guard band lies well inside the layout's hold repair margin
of 50 ps.

9.2 Results
-----------

The first table gives the partition's result on the layout of run R37, in
the ``func`` mode. Paths counts pins over the four instances, the slack
columns give the worst boundary slack of each session, and the last two
columns the range of the view's slack less the flat slack over all pins,
in ps. A positive difference would be optimism.

.. list-table::
   :header-rows: 1
   :widths: 12 12 10 10 14 14 14 14

   * - Corner
     - Pins
     - Check
     - Paths
     - View (ns)
     - Flat (ns)
     - Least difference (ps)
     - Largest difference (ps)
   * - slow
     - inputs
     - setup
     - 392
     - 2.535
     - 2.540
     - -5.07
     - -4.91
   * - slow
     - inputs
     - hold
     - 392
     - 0.851
     - 0.856
     - -5.10
     - -4.93
   * - slow
     - outputs
     - setup
     - 368
     - 2.921
     - 2.933
     - -15.73
     - -6.20
   * - slow
     - outputs
     - hold
     - 368
     - 0.920
     - 0.928
     - -14.31
     - -6.47
   * - typical
     - inputs
     - setup
     - 392
     - 5.824
     - 5.829
     - -5.40
     - -4.92
   * - typical
     - inputs
     - hold
     - 392
     - 0.453
     - 0.458
     - -5.11
     - -4.93
   * - typical
     - outputs
     - setup
     - 368
     - 6.258
     - 6.267
     - -11.09
     - -5.66
   * - typical
     - outputs
     - hold
     - 368
     - 0.561
     - 0.567
     - -9.80
     - -5.73
   * - fast
     - inputs
     - setup
     - 392
     - 7.714
     - 7.719
     - -5.02
     - -4.93
   * - fast
     - inputs
     - hold
     - 392
     - 0.240
     - 0.245
     - -5.08
     - -4.96
   * - fast
     - outputs
     - setup
     - 368
     - 8.005
     - 8.013
     - -8.45
     - -5.52
   * - fast
     - outputs
     - hold
     - 368
     - 0.369
     - 0.375
     - -7.84
     - -5.21

Every partition path reads 4.9 ps or more worse in the view than flat. The
24 pins of each partition that the table leaves out have no path to or from
a pool register in this mode: the ten scan ports, ``scan_en``,
``test_mode`` and the upper six bits of ``blk_done_seq`` and
``iter_req_seq``, which the pool does not read. The views of the builds
before run R12 were written on the nominal extraction at every corner, and
against flat timing at the paired RC corners they read slow-corner output
setup up to 201 ps, slow-corner input hold up to 81 ps and fast-corner
output hold up to 64 ps better than the layout. That fault and its fix are
recorded in run R12.

The pool's own views are checked the same way on its ports. The view is
placed alone in a socket with the pool's ports, and both sessions take the
same plain constraints, every port delay 0 ns from the edge at its clock
pin, because the port budgets' reference register exists only in the flat
netlist. The slack figures of this table therefore compare the two sessions
and are not the block's margins. The input ``llr_tdata[54]`` is not read
and has no path. The table gives the result of run R37, in which every
port reads 3.1 ps or more worse in the view than flat.

.. list-table::
   :header-rows: 1
   :widths: 12 12 10 10 14 14 14 14

   * - Corner
     - Ports
     - Check
     - Paths
     - View (ns)
     - Flat (ns)
     - Least difference (ps)
     - Largest difference (ps)
   * - slow
     - inputs
     - setup
     - 179
     - 12.149
     - 12.152
     - -5.59
     - -3.45
   * - slow
     - inputs
     - hold
     - 179
     - -2.830
     - -2.824
     - -6.75
     - -4.91
   * - slow
     - outputs
     - setup
     - 79
     - 5.804
     - 5.813
     - -16.74
     - -7.64
   * - slow
     - outputs
     - hold
     - 79
     - 2.522
     - 2.526
     - -7.59
     - -3.13
   * - typical
     - inputs
     - setup
     - 179
     - 11.874
     - 11.878
     - -5.56
     - -3.98
   * - typical
     - inputs
     - hold
     - 179
     - -1.727
     - -1.721
     - -6.18
     - -4.73
   * - typical
     - outputs
     - setup
     - 79
     - 7.991
     - 7.999
     - -8.56
     - -6.48
   * - typical
     - outputs
     - hold
     - 79
     - 1.575
     - 1.579
     - -6.42
     - -3.71
   * - fast
     - inputs
     - setup
     - 179
     - 11.708
     - 11.713
     - -5.38
     - -4.36
   * - fast
     - inputs
     - hold
     - 179
     - -1.086
     - -1.080
     - -5.78
     - -4.80
   * - fast
     - outputs
     - setup
     - 79
     - 9.233
     - 9.240
     - -7.45
     - -6.04
   * - fast
     - outputs
     - hold
     - 79
     - 1.035
     - 1.039
     - -5.86
     - -4.10

10. Figures on the kit's SRAM models
====================================

The kit gives each of the four SRAM macros a Liberty view at all three
corners, so no timing figure here rests on a typical-only model. The fast
views of the macros are characterized at -55 C while the cells' fast corner
is -40 C, so fast-corner hold into and out of the macros is taken at two
temperatures. The macros' Liberty gives their power as one energy for each kind of access
at each corner, with no dependence on slew or load, and their LEF is an
abstract that shows the supply pins but not the array's own grid. The
virus power and currents of section 5.2 and the IR maps therefore rest on
abstract SRAM models and are estimates, and so is any drop inside a macro.
The read access times quoted in the specification (9.0 ns for the 2048x64
macro) are the kit's slow-corner figures.

11. Spare cells
===============

11.1 Groups
-----------

Both levels carry groups of spare cells, so that a late logic fix can be
made in the metal and via layers alone. Each group is placed in one or two
neighbouring rows and holds the cells in the table. Every input is tied
and every output is open. The tie cells are part of the group, and each
drives at most eight pins, the fanout limit of the constraints. The flop
is the design's own scan flop. It is held in reset, and its clock, scan
enable and scan input are tied low, so it is no clock sink, lies on no scan
chain and has a known state in simulation.

.. list-table::
   :header-rows: 1
   :widths: 22 26 10 42

   * - Kind
     - Cell
     - Count
     - Inputs tied to
   * - ``nand2_0``, ``nand2_1``
     - ``sg13g2_nand2_1``
     - 2
     - ``tiehi``
   * - ``mux2_0``
     - ``sg13g2_mux2_1``
     - 1
     - ``tiehi``
   * - ``nor2_0``, ``nor2_1``
     - ``sg13g2_nor2_1``
     - 2
     - ``tielo_0``
   * - ``inv_0``, ``inv_1``
     - ``sg13g2_inv_1``
     - 2
     - ``tielo_0``
   * - ``buf_0``
     - ``sg13g2_buf_2``
     - 1
     - ``tielo_0``
   * - ``flop_0``
     - ``sg13g2_sdfrbpq_1``
     - 1
     - ``tielo_1`` (``D``, ``SCD``, ``SCE``, ``CLK``, ``RESET_B``)
   * - ``tiehi``, ``tielo_0``, ``tielo_1``
     - ``sg13g2_tiehi``, ``sg13g2_tielo``
     - 3
     - none

A cell is named ``spare_GROUP_KIND`` (``spare_g07_nor2_1``), and the tie
nets ``spare_GROUP_high``, ``spare_GROUP_low`` and ``spare_GROUP_flop_low``.
The logic and tie cells and the tie nets carry ``dont_touch``, so that
repair neither sizes nor removes them. The flops carry none, because the
tree builder stops on a held register.

11.2 Count and spread
---------------------

The groups of a level take 2% of its standard-cell area at global
placement. A fix after sign-off usually changes a few gates next to the
registers that it touches, and 2% gives the partition about one group for
every 12,000 um2 of rows while the placed utilization rises by about one
point, well under the 70% ceiling. Where the share gives too few groups,
more are added until every point of the level's free rows lies within
90 um of a group's centre. The free rows are those that no hard placement
blockage covers: the partition's logic band and dock, and the pool's strip
and south band. The groups are spread over them by Lloyd's method, which
moves each group to the centre of the rows nearest to it, and each is then
placed at the nearest free site. The floorplan check fails a placed level
without groups, or with a free row point more than 100 um from the nearest
group. The pool needs more groups than its share, because its strip and
south band are long and narrow. In the pool the spare cells keep their row
sites through the repairs and legalization of detailed placement. The table
gives the figures of the placed databases of run R37, and
``doc/images/LEVEL_spares.png`` draws the groups of each level's layout.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Partition
     - Pool
   * - Cell area at global placement (um2)
     - 548,852
     - 355,506
   * - Groups (by the share alone)
     - 80 (73)
     - 67 (47)
   * - Spare cells and their area
     - 960, 12,193 um2 (2.22%)
     - 804, 10,211 um2 (2.87%)
   * - Farthest free row point from a group
     - 84.6 um
     - 87.8 um
   * - Placed utilization
     - 58.4% (57.2% without spares, run R22)
     - 60.7%

Both levels pass the floorplan check in run R37. The pool's farthest free
row point lies in the strip at (1566, 1695 um).

No spare cell of either level is used, so each spare list holds every cell
of its groups. A fix in the partition changes all four copies, since the
pool places one layout four times.

11.3 Metal-only fix
-------------------

A fix with spare cells is made as an ECO on the final database, whose base
layers stay as they are. It goes as follows.

1. Find the groups nearest to the logic to be changed in
   ``LEVEL_spares.csv``.
2. Disconnect the chosen cells' inputs from their tie nets and connect them
   to the fix's signals, and connect their outputs to its loads. An input
   that the fix does not use stays on its tie net: a NAND input on
   ``spare_GROUP_high``, a NOR input on ``spare_GROUP_low``.
3. For the flop, connect ``CLK`` to a leaf net of the clock tree near the
   group, ``RESET_B`` to the reset, ``D`` to its data and ``SCE`` to
   ``scan_en``. The flop then joins no chain unless the fix also stitches
   it into one, which changes that chain's length and its chain file.
4. Route the changed nets again in the router's incremental mode, with
   every cell kept in place.
5. Time the level at every corner and mode, and run DRC, LVS and the
   sign-off with a ``[frozen]`` table that keeps the base layers, so that
   the check confirms a metal-only change. Then write the spare list again,
   since the used cells are no longer spare.

11.4 Releases 1.4 and 1.5
-------------------------

Releases 1.4 and 1.5 were made as ECOs of the routed pool, release 1.4 on
22 spare cells of release 1.3's layout (``tdec_pool_eco``) and release 1.5
on all layers of release 1.4's (``tdec_pool_eco2``). Their scripts stay in
the repository (``flow/tdec_pool/fields_eco.tcl``,
``flow/tdec_pool/sizes_eco.tcl`` and ``scripts/eco_patch.py``), and commit
346beaf builds both layouts and runs their sign-off, in which release 1.5's
pool stays open on its goal of rerouted nets. Runs R28 and R32 record
them.
