..
   ---------------------------------------------------------------------------
   r14_ir_hot_spots.rst : IR drop by instance and hot spots cleared
   ---------------------------------------------------------------------------

====================================
R14 IR drop hot spots at both levels
====================================

1. Runs
=======

``make all`` built both levels at commit be90eb1, whose layout scripts are
those of R10 with routing on four threads, and again with the local straps,
the clock buffer spreading and the pool's output hold repair (commits
555c69a, 238aade and 2f82143). On each build, ``signoff run --only
power,ir`` and ``--only slack`` ran on each level, each in a folder of its
own, and the flat timing check ran on the final netlists with the two IR
dumps. The partition's power and drop ran with each instance's activity on
both builds, by hand on the first and with ``make power-by-instance`` on the
second. ``make ir-maps`` drew the pictures of section 9.4 of the
specification from the IR dumps, at 1.25 times the power of the sign-off
runs.

2. Partition power by instance
==============================

The partition's design file names the bench instance whose activity gives
its power and drop. Sign-off substitutes ``[vars]`` entries in paths only,
not inside the design file, so the partition's configuration takes the
design file from the variable ``design_file``, and ``make
partition-designs`` writes a copy of the file for each instance. The runs
were

::

   signoff run signoff/tdec_subdecoder.toml -j 4 --only power,ir -v \
     -D design_file=build/designs/tdec_subdecoder_N.json \
     --out build/signoff/tdec_subdecoder_uN

The table gives the figures at 1.0 times the virus power. The peak
positions are the same in all four, in the dock before and in the band's
centre after.

.. list-table::
   :header-rows: 1
   :widths: 20 14 16 16 14 16

   * - Instance
     - Power
     - Peak VDD, VSS, before
     - Mean VDD, VSS, before
     - Power, after
     - Peak VDD, VSS, after
   * - ``u_subdecoder_0``
     - 32.06 mW
     - 0.699, 0.651 mV
     - 0.108, 0.102 mV
     - 32.14 mW
     - 0.332, 0.295 mV
   * - ``u_subdecoder_1``
     - 31.34 mW
     - 0.699, 0.651 mV
     - 0.108, 0.101 mV
     - 31.42 mW
     - 0.332, 0.295 mV
   * - ``u_subdecoder_2``
     - 30.76 mW
     - 0.699, 0.652 mV
     - 0.107, 0.101 mV
     - 30.83 mW
     - 0.332, 0.295 mV
   * - ``u_subdecoder_3``
     - 30.30 mW
     - 0.699, 0.652 mV
     - 0.107, 0.100 mV
     - 30.37 mW
     - 0.332, 0.299 mV

Sign-off's figure ``ir_drop_pct`` is the same for all four (0.0647% before,
0.0307% after), since the worst rail is VDD and its peak lies where the
clock tree sets the current. ``u_subdecoder_0`` draws the most power and
has the highest mean drop, and the pool counts each copy at the partition's
power, so it stays the instance named. The VSS peak of ``u_subdecoder_3``
after the work is 4 uV above it.

The pool's own IR check had taken each partition copy at its Liberty's
power, which is none (the check's note: "the power of tdec_subdecoder is
only what Liberty and power.macro_mw state"). Its drop of R10, 0.99 mV on
VDD, was that of its own 15.9 mW alone. With ``power.macro_mw`` the pool
draws 144.1 mW, and its VDD drop reads 3.94 mV (0.36%) at 1.0 times.

3. Hot spots
============

In the partition the worst drop lay in the dock, on the two rows just above
the fence (y 106 to 114 um): 0.87 mV on VDD at (1596, 114) and 0.81 mV on
VSS at (1453, 109), at 1.25 times. The fence is exclusive, so the tree
builder's buffers for the boundary registers were legalized onto those
rows, five leaf buffers in a line on one pair of rails, and the rails there
ran up to 70 um from a VDD stack at the outline. The logic band along the
LLR banks' pin edge reached 0.34 mV, below the band's centre (0.40 mV).
In the pool the strip held the peaks: 4.92 mV on VDD at the stream intake
(940, 1712), 4.86 mV at the reorder buffer's pin edge (2339, 1811), and
3.27 mV on VSS at the west end (23, 1716), each beside a cluster of clock
leaf buffers or beyond the outermost strap.

Local straps now cover the dock and the strip, with 486 via stacks in the
dock and 4,093 in the strip, and Metal5 ties every 16 rows. In the
partition 33 clock buffers joined the fence at their loads, and in the
pool 97 tree buffers moved apart. The grid stage reported

::

   pdn: local straps over dock: VDD 5 straps, 270 stacks, 7 ties; VSS 4 straps, 216 stacks, 6 ties
   pdn: local straps over strip: VDD 80 straps, 2040 stacks, 10 ties; VSS 80 straps, 2053 stacks, 9 ties

The strip's rows are split by its macros, so its straps come in pieces.
The two fixes act together in the dock and were not measured apart.

The pool's tree came out 0.2 ns earlier against the partitions after the
change, from the clock tree builder on a different placement (the spreading
moves its mean by 6 ps). Ten ``dec_tdata`` outputs then missed hold in flat
timing at the fast corner by up to 38 ps while passing in the pool alone
(+0.158 ns). The ECO now repairs the pool's outputs against a hold budget
0.2 ns tighter, which took eight buffers.

4. Result
=========

The table gives the figures before and after. Drops are at 1.25 times the
virus power of ``u_subdecoder_0``, slack is sign-off's worst over every mode
and corner of the level, and insertion, skew and the flat slack come from
the flat timing check at the slow corner, skew also at the typical and
fast ones.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Before
     - After
   * - Partition VDD, peak and mean
     - 0.87, 0.14 mV
     - 0.42, 0.13 mV
   * - Partition VSS, peak and mean
     - 0.81, 0.13 mV
     - 0.37, 0.13 mV
   * - Partition dock, VDD and VSS peak
     - 0.87, 0.81 mV
     - 0.23, 0.25 mV
   * - Pool VDD, peak and mean
     - 4.92, 4.34 mV
     - 4.66, 4.33 mV
   * - Pool VSS, peak and mean
     - 3.27, 2.73 mV
     - 2.97, 2.72 mV
   * - Partition setup and hold slack (sign-off)
     - +1.037, +0.109 ns
     - +1.005, +0.109 ns
   * - Pool setup and hold slack (sign-off)
     - +1.511, +0.106 ns
     - +2.188, +0.126 ns
   * - Flat setup and hold slack, slow
     - +1.025, +0.265 ns
     - +1.006, +0.349 ns
   * - Flat hold slack, fast
     - +0.103 ns
     - +0.109 ns
   * - Insertion, largest (limit 5.0 ns)
     - 3.693 ns
     - 3.584 ns
   * - Insertion with each clock cell scaled by its drop (limit 5.1 ns)
     - 3.715 ns
     - 3.607 ns
   * - Skew, slow, typical, fast (limit 0.8 ns)
     - 0.267, 0.168, 0.109 ns
     - 0.295, 0.195, 0.128 ns
   * - Partition tree alone, largest insertion and skew
     - 2.568, 0.261 ns
     - 2.638, 0.281 ns
   * - Pool tree alone, largest insertion and skew
     - 3.693, 0.306 ns
     - 3.527, 0.317 ns

Both levels routed with no router violation and no antenna violation at
the end, and the partition's DRC and LVS with the kit's decks passed on the
new grid (``signoff run --only drc,lvs``). The local straps cost routing. The partition's first detailed
routing pass found 3,288 violations where it found 1,561, and global
routing reported 5,344 gcell edges over their adjusted capacity (all with
free tracks) where it reported 3,506. Its wire grew from 2.724 to 2.826 m,
Metal5 from 399 to 474 mm, since the stacks of the dock's local straps take
Metal2 to Metal5 at every rail of their net. The pool's global routing
reported 4,453 edges over adjusted capacity where it reported 1,533, and its
wire grew from 2.174 to 2.243 m (TopMetal1 358 to 377 mm).

5. Not checked
==============

The pool's DRC and LVS, which would check its local straps against the
kit's decks, and both levels' whole sign-off runs were not run on this
build. The contribution of the local straps and of the clock buffer
spreading in the dock was not measured apart. The band's centre keeps its
drop (0.42 mV), for the reasons in section 9.4 of the specification.
