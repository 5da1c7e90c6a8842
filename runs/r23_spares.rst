..
   ---------------------------------------------------------------------------
   r23_spares.rst : spare-cell groups in both levels
   ---------------------------------------------------------------------------

=====================================
R23 Spare-cell groups in both levels
=====================================

1. Runs
=======

Both levels were laid out again with spare-cell groups (integration notes,
section 11), on a copy of R22's build so that the stages ran from their
content stamps. The partition ran from the floorplan to GDS and views, and
the pool after it, from its floorplan to GDS and views. The table lists
what was run on them.

.. list-table::
   :header-rows: 1
   :widths: 45 20 35

   * - Run
     - Level
     - Result
   * - ``make ci-flow``, ``equivalence-sub``, ``check-floorplan-sub``
     - partition
     - pass
   * - ``make early``
     - both
     - pass
   * - ``make check-floorplan-top``
     - pool
     - pass
   * - sign-off groups ``logic``, ``timing``, ``layout``
     - partition
     - 20 checks pass
   * - sign-off ``drc``, ``lvs``
     - partition
     - pass
   * - sign-off ``gatesim``
     - partition
     - 22 of 22 items pass
   * - sign-off ``placement``, ``structure``, ``slack``,
       ``electrical``, ``constrained``
     - pool
     - pass
   * - ``make scan-shift-sub``, ``scan-shift-top``
     - both
     - pass
   * - sign-off ``power``, ``ir``
     - pool
     - pass
   * - sign-off ``size``, ``equiv``, ``rtl``, ``crossings``,
       ``macros``, ``grid``, ``routing``, ``antenna``, ``clocks``,
       ``sdc``, ``exceptions``
     - pool
     - pass
   * - sign-off ``drc``, ``lvs``, ``gatesim``, ``corners``,
       ``parasitics``
     - pool
     - pass, gatesim 22 of 22 items
   * - ``make flat-timing`` with the IR maps of these runs
     - both
     - pass

``make flat-timing`` first read the IR maps of R22's sign-off runs, found
1,996 of the new clock cells in neither and left the droop figure
unmeasured, which failed. With the maps of the partition's and the pool's
runs above it passes, with insertion 3.926 ns (R22 3.818 ns), 3.949 ns
with droop, and skew 0.333 ns (R22 0.422 ns) at the slow corner.

2. Check without spares
=======================

The floorplan check now counts the spare groups and their spread. On R22's
placed partition, which has none, it fails:

::

   check_floorplan: FAIL no spare cell groups
   check_floorplan: tdec_subdecoder FAIL, 1 targets missed

3. Tie fanout
=============

The first groups had one tie-low cell for the NOR, inverter, buffer, mux
and flop inputs, 15 pins on one net, against the constraints' fanout limit
of 8. The clock tree stage's repair warned that all 76 such tie outputs
held too many pins and left them, since the cells are held. Each group now has three tie cells: the NAND and mux inputs on the tie-high
cell (7 pins), the NOR, inverter and buffer inputs on one tie-low cell (7)
and the flop's five inputs on another. The partition's sign-off
``electrical`` check then passes.

4. Guard band
=============

The partition's typical view then stopped in the guard band script:

::

   guard_band: ERROR ...typ_1p20V_25C.model.lib: pin blk_done_seq[2]: the early rise_transition is later than the late one at (0.108,)

The timer wrote that output's early transition table with one load point
fewer than the late one. Read at the missing point (0.108 pF) the early
table gives 0.4408213 ns against the late table's printed 0.44082 ns, 0.25e-6
ns above it, which the script's bound of 1e-6 ns refused. The values carry
five decimals, so the bound was set to 1e-5 ns, and the three views of both
levels were written. In R24 the comparison moved to the early table's
own load points, where the timer sampled it, and the bound went back to
1e-6 ns.

5. Results
==========

The table compares the figures with R22, whose layout has no spares. WNS,
hold, power and IR drop are those of the sign-off runs.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Figure
     - Partition R22
     - Partition R23
     - Pool R22
     - Pool R23
   * - Spare groups, cells
     - none
     - 80, 960
     - none
     - 60, 720
   * - Farthest free row point from a group (um)
     - -
     - 84.6
     - -
     - 95.5
   * - Placed utilization
     - 57.2%
     - 58.4%
     - 58.9%
     - 60.3%
   * - Placed WNS (ns)
     - +1.04
     - +1.04
     - +2.21
     - +0.94
   * - WNS (ns)
     - +0.781
     - +0.922
     - +1.754
     - +1.315
   * - Hold (ns)
     - +0.121
     - +0.113
     - +0.074
     - +0.068
   * - Router violations, antenna
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0
   * - Power (mW), IR drop (mV)
     - 32.39, 0.38
     - 32.23, 0.36
     - 143.43, 3.69
     - 143.89, 3.70

6. Pool timing
==============

The pool's worst path at placement and at the finish stage is the output
reassembly's CRC, from ``beat_data[1]`` at the east end of the strip to
``count_tb_crc_fail`` 1 mm to the west through 22 XOR and XNOR gates. The
finish stage reads +0.727 ns on it, where R22's worst path read +1.664 ns,
and sign-off +1.315 ns against +1.754 ns. The slack of such a path moves by
about a nanosecond with any change of placement. The pool's global
placement differs from R22's because the partition's views changed, and a
trial of the pool's placement stages without spares on the same views
reached +1.72 ns at placement, against +0.94 ns with them. Holding the
groups in place and spreading the logic around them again with an
incremental global placement gave +0.83 ns, so the flow keeps the simpler
order, and the loss stands as a weakness of the spare placement, which
takes no account of the logic's density.

7. Not run
==========

Neither level had a whole sign-off run, so ``record``, ``levels`` and
``rebuilt`` were not judged. Run without the checks that measure its
figures, the ``goals`` check fails at both levels. The outlines did not
change, and the runs above measured die areas of 2,616,764 um2 (goal at
most 2,650,000) and 12,009,847 um2 (goal at most 12,180,000); the pool's
bench goals were not measured. The bench, coverage and mutant checks of
both levels were not rerun, since the RTL did not change, and neither was
``make model-timing``, which runs its three corners side by side.
