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

Release 1.5 hands over the partition of release 1.3 and the pool of the
code-block size ECO (section 11.5), whose layout is that of release 1.4
with cells added on former fill sites.

Figures measured on the layout come from the release run R26 of release
1.3, a clean ``make signoff SIGNOFF_FLAGS=--release`` of commit a42d3a2,
which laid out both levels from the RTL, wrote the views and ran the
sign-off of both levels and the own checks (``make views``, ``make
model-timing`` and ``make flat-timing`` among them). The layout is that of
release 1.2 (run R24), whose figures R26 repeated, and the outline and pin
map are those of run R20. The memory BIST time comes from the testbench of
run R20, whose RTL is unchanged. A table that takes a figure from an
earlier run names it. The figures of the size ECO and of the pool's scan
chains in release 1.5 come from the release run R32, a clean build of
commit ca1c23e (sections 7.2 and 11.5). Release run R33 of commit 8992741
rebuilt the same final netlist and DEF of the pool (checksums fc32c34f and
7391c1ef) and repeated every sign-off figure. Release 1.5's pool stays open
on its ECO goal of rerouted nets (1,612 against 1,200, listed in
``signoff/pending``). Figures that rest on the kit's SRAM
models are marked as estimates where those models are abstract (section
10).

2. Outline and pins
===================

2.1 Outline
-----------

The block is a rectangle of 3,282.24 um by 3,659.04 um (12.01 mm2) in the
build of commit 627a8fe (run R20), with its origin at the lower left corner.
The width is fixed by the macros. The height follows the pool's own cell
area through the height of the strip (Glenwood-TDEC specification,
section 7.3), so it is 7.56 um lower than the outline at RTL freeze.
Signals use Metal1 to TopMetal1, and TopMetal2 carries only the supply. The
LEF obstructs every layer from Metal1 to TopMetal2 over the whole outline,
so no chip wire may cross the block, and the chip grid connects only at the
twelve taps of section 5.

2.2 Pin map
-----------

Every signal pin is a rectangle 0.20 um wide and 0.72 um deep at the die
edge, and the pins of one interface are spread over the layers given. The
table gives the span of each interface along its edge, as x for the south
edge and y for the west and east edges, from the LEF and DEF of run R20
(build of commit 627a8fe). The exact position of each pin is in the LEF.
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
     - y 1,753.92 to 1,900.08
   * - ``llr_tdata``, ``llr_tvalid``, ``llr_tlast``, ``llr_tready``
     - 67
     - west
     - Metal3, Metal5
     - y 1,695.96 to 1,898.40
   * - ``dec_tdata``, ``dec_tvalid``, ``dec_tlast``, ``dec_tuser``,
       ``dec_tready``
     - 44
     - east
     - Metal3, Metal5
     - y 1,707.72 to 1,764.00
   * - ``apb_paddr``, ``apb_pwdata``, ``apb_pwrite``
     - 45
     - south
     - Metal2, Metal4
     - x 1,067.52 to 2,143.68
   * - ``apb_prdata``
     - 32
     - south
     - Metal2, Metal4
     - x 1,533.12 to 1,851.84
   * - ``apb_psel``, ``apb_penable``, ``apb_pready``, ``apb_pslverr``
     - 4
     - south
     - Metal2
     - x 1,884.48 to 1,909.44
   * - ``scan_in``, ``scan_out``
     - 24 + 24
     - south
     - Metal2, Metal4
     - x 1,041.60 to 1,818.24
   * - ``clk``
     - 1
     - south
     - Metal4
     - x 1,641.12
   * - ``pclk``
     - 1
     - south
     - Metal4
     - x 1,663.68
   * - ``scan_en``, ``test_mode``
     - 2
     - south
     - Metal2
     - x 1,620.48 and 1,663.68
   * - ``presetn``, ``rst_n``
     - 2
     - south
     - Metal2
     - x 1,864.32 and 2,019.84

The south pins lie between x 1,041.60 and 2,143.68, within 600 um of the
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
between 54 ps before it and 1 ps after it, the furthest at the ``desc_*``
registers at the slow corner. Each corner is timed flat with its own RC
corner (section 8.2), and the arrival includes the delay of the
``sg13g2_buf_2`` that the constraints put on ``clk``. The figures come from
the release run R26 (``make model-timing``, the lines starting with
``arrival``).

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
     - 3,467
     - 3.148
     - 3.624
     - 3.990
   * - ``desc_*`` registers
     - slow
     - 67
     - 3.345
     - 3.570
     - 3.814
   * - ``llr_*`` registers
     - slow
     - 66
     - 3.345
     - 3.614
     - 3.862
   * - ``dec_*`` registers
     - slow
     - 44
     - 3.353
     - 3.603
     - 3.990
   * - all pool registers on ``clk``
     - typical
     - 3,467
     - 1.965
     - 2.262
     - 2.506
   * - ``desc_*`` registers
     - typical
     - 67
     - 2.086
     - 2.231
     - 2.386
   * - ``llr_*`` registers
     - typical
     - 66
     - 2.086
     - 2.254
     - 2.412
   * - ``dec_*`` registers
     - typical
     - 44
     - 2.094
     - 2.254
     - 2.506
   * - all pool registers on ``clk``
     - fast
     - 3,467
     - 1.286
     - 1.487
     - 1.656
   * - ``desc_*`` registers
     - fast
     - 67
     - 1.375
     - 1.472
     - 1.574
   * - ``llr_*`` registers
     - fast
     - 66
     - 1.375
     - 1.483
     - 1.588
   * - ``dec_*`` registers
     - fast
     - 44
     - 1.381
     - 1.488
     - 1.656

The ``dec_*`` registers do not share one arrival: at the slow corner of run
R24 it runs from 3.353 ns, early, to 3.990 ns, late, over the 44
registers. The output budget of section 4 counts from the pool's mean and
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

The table gives the figures of the release run R26 at the slow corner,
from the flat timing of both levels with the maximum RC extraction that the
slow corner is signed off with (``make flat-timing``, with ``IR_TOP`` and
``IR_SUB`` naming the ``ir`` folders of that run's sign-off of each level).
The largest insertion lies at a register of the pool's own logic
(``u_output_reassembly.dec_tdata[15]``), and the latest arrival of the skew
at a register inside ``u_subdecoder_2`` (``command_sequence[3]``). The skew
is 0.220 ns at the typical corner and 0.150 ns at the fast one, each with
its own RC extraction (section 8.2).

The droop figure scales the delay of each clock cell by its local drop on
both rails at 1.25 times the virus power, from the IR dumps of the same
run's sign-off of both levels (section 5.3), and is an estimate (section
10). The worst of the 9,317 clock cells sees 7.82 mV on the two rails
together at 1.25 times, and the droop adds 22 ps to the largest insertion.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Measured (ns)
     - Limit (ns)
   * - Largest insertion, nominal supply
     - 3.990
     - 5.0
   * - Largest insertion, each clock cell at its drop
     - 4.012
     - 5.1
   * - Skew over the registers and SRAM clock pins of the four partitions
     - 0.327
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
draws 143.40 mW at the slow corner in the release run R26: 14.48 mW in the
pool's own logic and 32.23 mW in each partition copy. That copy's figure is the most of the partition's power runs on the four
instances' activity, which the build derives and the pool's sign-off
includes. That is 132.8 mA per rail at 1.0 times the virus power and
166.0 mA at the 1.25 times that the IR limit is set at. These are
estimates (section 10), from sign-off's ``power`` and ``ir`` checks of both
levels and ``scripts/tap_currents.py`` on the pool's IR dump.

The table gives the centre of each tap and the current through it in run
R24, from the static solution of the pool's grid with the chip grid taken as
ideal at the taps. The taps of a rail do not share its current evenly, and
the north VSS taps carry 27 to 31 mA at 1.0 times against 15 to 16 mA at
the south ones.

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
     - 3,650.04
     - 22.09
     - 27.62
   * - N2
     - VSS
     - 539.52
     - 3,650.04
     - 31.32
     - 39.14
   * - N3
     - VDD
     - 1,600.32
     - 3,650.04
     - 21.94
     - 27.42
   * - N4
     - VSS
     - 1,681.92
     - 3,650.04
     - 27.96
     - 34.95
   * - N5
     - VDD
     - 2,661.12
     - 3,650.04
     - 24.41
     - 30.51
   * - N6
     - VSS
     - 2,742.72
     - 3,650.04
     - 26.79
     - 33.49
   * - S1
     - VSS
     - 498.72
     - 9.00
     - 15.66
     - 19.57
   * - S2
     - VDD
     - 580.32
     - 9.00
     - 21.81
     - 27.26
   * - S3
     - VSS
     - 1,559.52
     - 9.00
     - 15.81
     - 19.77
   * - S4
     - VDD
     - 1,641.12
     - 9.00
     - 20.63
     - 25.78
   * - S5
     - VSS
     - 2,620.32
     - 9.00
     - 15.25
     - 19.06
   * - S6
     - VDD
     - 2,701.92
     - 9.00
     - 21.91
     - 27.38
   * - all six
     - VDD
     -
     -
     - 132.78
     - 165.97
   * - all six
     - VSS
     -
     -
     - 132.79
     - 165.99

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
power, from sign-off's ``ir`` checks of the release run R26: the pool's,
with each partition copy counted at the derived entry of section 5.2, and
the worst of the partition's runs on the four instances' activity. These
are estimates (section 10).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Level
     - VDD
     - VSS
     - Limit
   * - ``tdec_pool``, taps to cells and partition pins
     - 3.62 mV, 0.34%
     - 2.29 mV, 0.21%
     - 0.8%
   * - ``tdec_subdecoder``, pins to cells
     - 0.36 mV, 0.03%
     - 0.34 mV, 0.03%
     - 0.8%
   * - Sum at 1.25 times
     - 4.97 mV, 0.46%
     - 3.29 mV, 0.30%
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
       itself (interface specification, section 5.3), so the HARQ
       combiner needs no reset of its own. A core reset during memory
       BIST stops the test and clears its results.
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
scan and lies on a chain. In release 1.5 that includes the pool's discard
flop (section 11.4) and the 37 flops that the size ECO adds (section 11.5),
while the unused spare flops (section 11.1) stay off the chains.
The block brings out 24 chains on ``scan_in[23:0]`` and
``scan_out[23:0]``: bits 5k to 5k + 4 carry the five chains of
``u_subdecoder_k``, and bits 20 to 23 the four chains of the pool's own
logic. The partition chains hold 1,117 flops each (run R26). The pool's own
chains hold 905, 903, 935 and 900 flops in release 1.5, counted along the
scan path of the final netlist of run R32, against 902, 902, 902 and 899 in
release 1.4. All are within the plan's 1,200. Chain 22 holds the discard
flop, and chain 23 also holds one lock-up latch. A full load at 25 MHz
takes the longest chain times 40 ns, about 45 us.

In run R32 the chain file that the size ECO's patch step writes
(``scan_chains.tsv``) listed only 2 of the 38 flops that the patch stitches
in, because the script compared names with escaped brackets on one side
only. Commit 854df94 mends the script without changing the patch, and the
file then gives 905, 903, 935 and 900 flops, as the netlist does.

7.3 Memory BIST
---------------

Memory BIST needs no test port. It is started by writing 1 to
``BIST_CTRL[0]`` (0x008) over APB while the pool is idle, and the start is
refused with ``apb_pslverr`` otherwise. The march runs at the core clock
and takes about 143,400 ``clk`` cycles, 1.63 ms at 88 MHz. In the
testbench's ``bist`` run of the pool's sign-off of run R20 the test ended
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
missing. Release 1.5 hands over the partition of release 1.3 and the pool
of the code-block size ECO (section 11.5), whose layout is that of release
1.4 with cells added on former fill sites. The table lists the files, where
LEVEL is ``tdec_subdecoder`` or ``tdec_pool``.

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
``make views`` copies them as they are. Both are drawn on the layout of
release 1.3 (run R26). The maps after the hot-spot work come from the IR
checks of the release sign-off. The maps before it come from sign-off's
power and IR checks on the same layout with each level's local straps
taken out of the grid and the spread clock buffers put back where the tree
builder placed them (``make ir-before``), on the same virus workload and,
at the pool, with each partition copy at the same 32.23 mW. Those buffers
keep their routed nets through Metal1 bridges to their old places, which
adds 0.03 mW to the partition and to the pool's own logic. The table gives
the worst drop of each rail at 1.0 times the virus power.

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
   * - Pool, VDD
     - 3.91 mV (0.362%)
     - 3.62 mV (0.335%)
   * - Pool, VSS
     - 2.66 mV (0.246%)
     - 2.29 mV (0.212%)

The work took out 9 TopMetal1 and 13 Metal5 strap pieces with 2,515 vias
from the partition's dock and 160 TopMetal1 and 21 Metal5 pieces with
20,385 vias from the pool's strip, and put back 44 clock buffers of the
partition's dock fence (up to 102.1 um) and 427 of the pool's spread
buffers (up to 39.8 um). Where a buffer's old place now holds a cell of
its own net, it stands on the nearest free site instead (22 in the
partition, 16 in the pool, within 19.6 um).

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

.. figure:: images/tdec_pool_ir_before.png
   :width: 100%

   ``tdec_pool`` before the hot-spot work, run R26 (``make ir-before``),
   each partition at 32.23 mW: peaks 4.89 mV on VDD (949, 1940 um) and
   3.33 mV on VSS (1643, 1701 um), both in the strip.

.. figure:: images/tdec_pool_ir_after.png
   :width: 100%

   ``tdec_pool`` as released, run R26 (release sign-off): peaks 4.53 mV on
   VDD (2535, 1750 um) and 2.86 mV on VSS at the strip's west end (4,
   1776 um).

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
each fast view is the fast one. In the guarded views of run R26 (section
9), at the smallest load and the sharpest clock edge, the early
clock-to-output is 1.47 ns at the partition's ``hd_valid`` against 3.93 ns
in the slow view, and 2.01 ns at the pool's ``dec_tvalid`` against
5.01 ns.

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
the largest arrival error found on R21's layout; they were set from those
figures, and the tables below are taken on the same layout, so no layout
other than the one that they were set on has been checked against them.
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

The first table gives the partition's result on the layout of the release
run R26, in the ``func`` mode. Paths counts pins over
the four instances, the slack columns give the worst boundary slack of each
session, and the last two columns the range of the view's slack less the
flat slack over all pins, in ps. A positive difference would be optimism.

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
     - 2.879
     - 2.884
     - -5.03
     - -4.90
   * - slow
     - inputs
     - hold
     - 392
     - 0.940
     - 0.945
     - -5.12
     - -4.97
   * - slow
     - outputs
     - setup
     - 368
     - 3.003
     - 3.015
     - -20.26
     - -6.22
   * - slow
     - outputs
     - hold
     - 368
     - 0.984
     - 0.992
     - -15.62
     - -6.44
   * - typical
     - inputs
     - setup
     - 392
     - 5.949
     - 5.954
     - -5.01
     - -4.92
   * - typical
     - inputs
     - hold
     - 392
     - 0.544
     - 0.549
     - -5.09
     - -4.97
   * - typical
     - outputs
     - setup
     - 368
     - 6.192
     - 6.200
     - -13.34
     - -5.75
   * - typical
     - outputs
     - hold
     - 368
     - 0.544
     - 0.551
     - -10.93
     - -5.76
   * - fast
     - inputs
     - setup
     - 392
     - 7.719
     - 7.724
     - -5.01
     - -4.93
   * - fast
     - inputs
     - hold
     - 392
     - 0.324
     - 0.329
     - -5.08
     - -4.98
   * - fast
     - outputs
     - setup
     - 368
     - 7.992
     - 7.999
     - -9.63
     - -5.56
   * - fast
     - outputs
     - hold
     - 368
     - 0.310
     - 0.316
     - -8.37
     - -5.24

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
and has no path. The table gives the result of run R26, in which every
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
     - 11.816
     - 11.820
     - -5.39
     - -3.45
   * - slow
     - inputs
     - hold
     - 179
     - -2.958
     - -2.951
     - -6.74
     - -5.39
   * - slow
     - outputs
     - setup
     - 79
     - 5.495
     - 5.511
     - -15.49
     - -7.08
   * - slow
     - outputs
     - hold
     - 79
     - 2.971
     - 2.975
     - -7.56
     - -3.16
   * - typical
     - inputs
     - setup
     - 179
     - 11.685
     - 11.690
     - -5.57
     - -4.00
   * - typical
     - inputs
     - hold
     - 179
     - -1.859
     - -1.853
     - -6.16
     - -5.14
   * - typical
     - outputs
     - setup
     - 79
     - 7.768
     - 7.776
     - -8.49
     - -6.45
   * - typical
     - outputs
     - hold
     - 79
     - 1.887
     - 1.890
     - -6.43
     - -3.73
   * - fast
     - inputs
     - setup
     - 179
     - 11.614
     - 11.619
     - -5.45
     - -4.37
   * - fast
     - inputs
     - hold
     - 179
     - -1.223
     - -1.218
     - -5.77
     - -4.94
   * - fast
     - outputs
     - setup
     - 79
     - 9.059
     - 9.066
     - -7.51
     - -6.03
   * - fast
     - outputs
     - hold
     - 79
     - 1.254
     - 1.258
     - -5.91
     - -4.09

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
south band are long and narrow. The table gives the figures of the placed
databases of the release run R26; the spread of the groups is drawn in
``doc/images/LEVEL_spares.png``.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Partition
     - Pool
   * - Cell area at global placement (um2)
     - 548,852
     - 349,109
   * - Groups (by the share alone)
     - 80 (73)
     - 60 (46)
   * - Spare cells and their area
     - 960, 12,193 um2 (2.22%)
     - 720, 9,145 um2 (2.62%)
   * - Farthest free row point from a group
     - 84.6 um
     - 91.5 um
   * - Placed utilization (R22 without spares)
     - 58.4% (57.2%)
     - 60.5% (58.9%)

A fix in the partition changes all four copies, since the pool places one
layout four times.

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

11.4 The descriptor-field ECO of release 1.4
--------------------------------------------

Release 1.4 fixes findings X1 and X2 of the Glenwood-TDEC design review
(section 7) in the pool alone, by the steps of section 11.3 on the routed
pool of release 1.3. The RTL change is ``eco/descriptor_fields.patch``,
which ``make`` applies to a copy of the RTL in ``build/tdec_pool_eco/rtl``.
``flow/tdec_pool/fields_eco.tcl`` finds the nets that the change needs
from the registers that the RTL names (``entry_budget``,
``header_count``, ``write_valid``, ``write_last`` and
``expect_header``), checks each against the structure that synthesis gave
it, takes for each gate of the fix the nearest free spare of its kind, and
stops if any net or spare is missing. The discard state is the spare flop
of the group next to the descriptor store. It takes its clock, reset and
scan enable from the branches of those trees that reach the store's
registers, each from the branch with the fewest loads, which keeps every
buffer within the fanout limit of 8. In release 1.4 it joins no scan
chain, and the size ECO of release 1.5 stitches it into chain 22 (section
11.5).

The following table gives the change, from the ECO stage's log and the
sign-off of the ECO's layout (run R28).

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - ECO of release 1.4
   * - Spare cells used
     - 22: 14 NOR2, 4 inverters, 2 NAND2, 1 MUX2 and 1 flop
   * - Groups used, farthest cell from its anchor
     - 8, 201 um
   * - Nets routed again
     - 53 of the fix (22 new, 21 of the release, 10 tie nets) and 5
       neighbours that the router moved
   * - Cells added, removed, moved or resized
     - none
   * - Worst setup slack through the fix, slow corner
     - +3.605 ns (the FIFO's read pointer to ``fill_bank``)
   * - Worst hold slack through the fix, fast corner
     - +0.322 ns (the discard flop to itself)

The spare list (``tdec_pool_spares.csv``) and the floorplan check leave out
every spare whose output drives a net, so 698 spare cells remain, and the
check still finds every free row point within 91.2 um of a group. The ECO
of release 1.5 uses no further spare cell, and its spare list in run R32
again holds 698 cells, with 22 used by fixes.

11.5 The code-block size ECO of release 1.5
-------------------------------------------

Release 1.5 fixes findings X3 to X7 of the Glenwood-TDEC design review
(section 7) by an ECO of the pool on all layers, made on the routed pool of
release 1.4, with the sign-off configuration ``tdec_pool_eco2``. A
descriptor is dropped with its LLR blocks when a code block has K outside
40 to 6144, when the filler reaches past code block 0, when a code-block
beat carries the header flag, or when ``desc_tlast`` contradicts the block
count. The new register ``DESC_DROPPED`` (0x02C, 32 bits, wrapping) counts
such descriptors. The rules are given in the Glenwood-TDEC interface
specification, sections 3 and 4.2.

The RTL change is ``eco/code_block_sizes.patch``, which ``make`` applies
after ``eco/descriptor_fields.patch`` to a copy of the RTL in
``build/tdec_pool_eco2/rtl`` and then synthesizes. A formal comparison of
the new netlist with release 1.4's routed pool lists, register by register,
the registers whose next state changes. It cannot compare in full a point
that rests on a new register (48 points in run R32), so
``scripts/eco_patch.py`` also compares the next-state functions of both
netlists by random signatures, and a register counts as changed where
either comparison finds a difference. The script then maps the changed
logic onto the routed pool. A cone of up to eight
sources reuses an existing net of equal signature, and every other cone is
built from copied gates. Each new cell is placed on a former fill site at
the median of the pins that it connects. A new flop takes the nearest clock
leaf within 60 um that has fewer than eight sinks, or a copy of the nearest
leaf buffer where no leaf has room, and it takes its reset through a new
buffer on a branch of the reset tree, which the repairs may resize, replace
or remove. The new flops and release 1.4's discard flop
(``spare_g06_flop_0``) are stitched into the nearest scan chain, and logic
left without a load is removed.

``flow/tdec_pool/sizes_eco.tcl`` applies the patch to release 1.4's final
database with every old cell held and locked, so the repairs can only size
the new cells and buffer the patch's nets. Global and detailed routing are
incremental. A post-route stage then runs for up to three rounds. It checks
slew, load and fanout on parasitics of the maximum RC corner plus 2%, puts
a buffer after the driver of each net over a limit except on clock nets,
and routes again every patch net that the router left in a violation.
``make equivalence-eco2`` proves the patched pool equal to the new netlist
in the strict mode, and that netlist equal to release 1.5's RTL.

The following table gives the change in the build of the release run R32.
The patch report is written by the patch script, and the ECO stage log by
``sizes_eco.tcl``.

.. list-table::
   :header-rows: 1
   :widths: 34 42 24

   * - Figure
     - ECO of release 1.5
     - Source
   * - Registers changed
     - 63, of which 2 found by the formal comparison alone
     - patch report
   * - Registers added
     - 37
     - patch report
   * - Clock gates with a new enable
     - 1, the gate of ``expect_header`` and ``write_index``
     - patch report
   * - Cells added by the patch
     - 390, of which 37 flops, 6 clock leaf buffers and 12 reset buffers
     - patch report
   * - Cells removed as dead logic
     - 58
     - patch report
   * - Buffers added by the repairs
     - 164: 113 by the design repair, 48 by the timing repair, 3 after
       routing
     - ECO stage log
   * - Buffers removed by the repairs
     - 46, by the timing repair
     - ECO stage log
   * - Nets touched, all routed again
     - 680
     - patch report
   * - Farthest move of a new cell from its median point
     - 849.9 um (``u_descriptor_store.bank_bad[0]``), and 325 cells more
       than 50 um
     - patch report
   * - Utilization of the 52 bins of 100 um that received cells
     - 69.0% before, 70.9% after (509 new cells), the fullest bin 96.9%
       before and 97.3% after
     - ``make eco-region``
   * - Post-route rounds
     - 3: 3 nets buffered and 13 patch nets routed again in round 1, 13
       patch nets routed again in round 2, none in round 3
     - ECO stage log
   * - Router and antenna violations at the end
     - 0 and 0
     - ECO stage log
   * - Spare cells used
     - 22, those of release 1.4, and none more
     - spare list

The repairs removed 10 of the 12 reset buffers that the patch added. In the
final netlist of R32, 7 new flops take their reset through the two that
remain, 24 through buffers that the repairs added, and 6 straight from
buffers of release 1.4's reset tree. The ECO stage's own timing of the
whole pool gives a worst setup slack of 1.02 ns and a worst hold slack of
0.06 ns. Its antenna check passed over 61 nets that have routing guides
but no wire. On the final database every signal net without a wire has one
pin or none (the nets of the removed gates and of unused outputs), so no
connection is left unrouted.

The next table gives the worst slack at the registers that the ECO changes
and adds, in release 1.4's pool and in release 1.5's, from ``make
sizes-paths`` on the build of R32. Both pools are timed with the flow's own
extraction, not sign-off's, setup at the slow corner and hold at the fast
one. The added registers do not exist in release 1.4.

.. list-table::
   :header-rows: 1
   :widths: 16 14 35 35

   * - Registers
     - Check
     - Release 1.4 (ns)
     - Release 1.5 (ns)
   * - 63 changed
     - setup
     - +3.062 (``u_scheduler.block_index[3]``)
     - +1.016 (``u_control_registers.link_rdata[16]``)
   * - 63 changed
     - hold
     - +0.209 (``u_control_registers.link_rdata[19]``)
     - +0.261 (``u_descriptor_store.write_index[0]``)
   * - 37 added
     - setup
     - none
     - +1.501 (``u_control_registers.dropped_count[31]``)
   * - 37 added
     - hold
     - none
     - +0.377 (``u_control_registers.dropped_count[0]``)
