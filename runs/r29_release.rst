..
   ---------------------------------------------------------------------------
   r29_release.rst : release 1.4, the pool's descriptor-field ECO
   ---------------------------------------------------------------------------

===================================================================
R29, R30 Release sign-off 1.4: the pool's descriptor-field ECO
===================================================================

1. Runs
=======

Each run is ``make signoff SIGNOFF_FLAGS=--release`` in a clean clone
beside the locked files, with an empty build folder. It builds release 1.3
from its RTL to GDS and views, applies the ECO to the pool's final
database (``eco/descriptor_fields.patch`` on a copy of the RTL, which is
synthesized, and ``flow/tdec_pool/fields_eco.tcl`` on the layout), runs
the partition's power on each instance's activity beside the partition's
sign-off, then the whole sign-off of ``tdec_subdecoder``, ``tdec_pool``
and ``tdec_pool_eco`` at the release bars, the own checks of the partition
and the ECO's pool, and the slack at the registers that the ECO changes in
both pools (``make eco-paths``).

- R29, commit 42006bc, 18:25 to 19:49 (5,024 s): all three configurations
  ended SIGNOFF PASS and every own check passed but one. The tap sources
  check failed with ``can't read the points: KeyError('power')``, because
  the pool's supply points had moved to ``signoff/tdec_pool_common.toml``
  and the check read only the configuration itself. Commit 8c6045c lets it
  follow the configuration's includes; on R29's build it then passed for
  both pool configurations.
- R30, commit 8c6045c, 19:51 to 21:23 (5,514 s, exit status 0): all
  three configurations ended SIGNOFF PASS and every own check passed,
  the tap sources check with 6 taps and 6 source points a rail
  (``excerpts/r30_signoff.txt``).

A first release run of commit 8f5ffbb was stopped after the partition's
sign-off, because its clone lay where the lock check found no locked files
(``not applicable: lock``). The figures below are R29's. Every figure of
the three configurations' ``report.json`` in R30 equals R29's, and so do
the own checks' and ``make eco-paths``' lines.

2. Verdicts
===========

The verdicts of R29 (``excerpts/r29_signoff.txt``, with the own checks):

::

   SIGNOFF PASS tdec_subdecoder: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS tdec_pool: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS tdec_pool_eco: 32 passed; not applicable: rebuilt, faults
   scan_shift.tdec_subdecoder: PASS, 12 items, 0 failed, 0 open
   scan_shift.tdec_pool: PASS, 50 items, 0 failed, 0 open
   four_state: PASS, 7 items, 0 failed, 0 open
   flat_timing: PASS, 27 items, 0 failed, 0 open
   model_timing: PASS, 48 items, 0 failed, 0 open
   check_floorplan: tdec_pool PASS, 0 listed misses open
   macro_power: PASS, pool entry for tdec_subdecoder 32.230 mW from build/signoff/tdec_subdecoder_power.toml, 4 power runs

The lock check compared the locked files, which now hold the released RTL,
at each level (3 items at the partition and the pool with
``signoff/pending``, 2 at the ECO). The rows of ``signoff/pending``
(``iteration_time`` and ``fields.*``) have keys without a colon and are
left to the project. The record check passed at every level, the ECO's
against the rows that run R28 wrote. The own checks ran on the ECO's pool
with the patched RTL: four-state start-up on that RTL and its netlist,
scan shift through the ECO's netlist, flat timing and the timing views
with the ECO's parasitics and IR maps, and the floorplan check with the
spare list rewritten.

The frozen check of ``tdec_pool_eco`` against the routed pool of release
1.3, and its goals (from ``report.json``):

::

   PASS  frozen       8 of 8 items passed
         ports 0 changes, placement 0 changes, base_layers 0 changes, pins 0 changes,
         pin_order 0 changes, outline 0 changes, clock_tree 0 changes,
         listed 0 frozen.except names that match no change
         note: clock_tree: frozen.except allows 1 changes
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=58
   PASS  goals        8 of 8 items passed
         cells_added 0 (at most 0), cells_removed 0 (at most 0), cells_moved 0 (at most 0),
         cells_resized 0 (at most 0), nets_rerouted 58 (at most 61)

The floorplan check of the ECO's pool found 22 spare cells used by fixes,
the count that the fix's design sets:

::

   check_floorplan: pass 60 spare groups, 698 cells (22 used by fixes), every free row point within 91.2 um of a group (farthest at 1595 1828 um)

3. Before and after
===================

The table compares the pool of release 1.3 with the ECO's pool, both from
R29: sign-off's figures of ``tdec_pool`` and ``tdec_pool_eco``, the ECO
stage's log and ``make eco-paths``, which times the registers that the ECO
changes (``entry_budget``, the descriptor store's fill side and its clock
gate, and the discard flop) on each final database.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.3 pool
     - ECO's pool
   * - Spare cells used, of 720
     - 0
     - 22 (14 NOR2, 4 inverters, 2 NAND2, 1 MUX2, 1 flop) in 8 groups
   * - Cells added, removed, moved, resized
     - -
     - 0, 0, 0, 0
   * - Nets routed again
     - -
     - 58 (53 of the fix, 5 neighbours)
   * - Wire length, vias
     - 2,667,236 um, 182,996
     - 2,671,294 um, 183,216
   * - Setup slack, worst of the pool (sign-off)
     - +1.698 ns
     - +1.698 ns
   * - Hold slack, worst of the pool (sign-off)
     - +0.073 ns
     - +0.073 ns
   * - Setup slack at the changed registers, slow corner
     - +6.124 ns, ``read_ptr[1]`` of the descriptor FIFO to ``fill_bank``
     - +3.605 ns, the same path through the fix
   * - Hold slack at the changed registers, fast corner
     - +0.267 ns, ``write_index[0]`` to itself
     - +0.267 ns, the same path; the discard flop to itself +0.322 ns
   * - Flat timing: setup, hold (fast, func; fast, shift)
     - +0.964 ns; +0.068 ns, +0.061 ns (R26)
     - +0.964 ns; +0.068 ns, +0.061 ns
   * - Insertion, with droop; skew (slow)
     - 3.990 ns, 4.012 ns; 0.327 ns (R26)
     - 3.990 ns, 4.012 ns; 0.327 ns
   * - Power on the virus run, each partition at 32.23 mW
     - 143.405 mW
     - 143.411 mW
   * - IR drop at 1.0 x virus power, VDD and VSS
     - 0.3353%, 0.2119% (3.62, 2.29 mV)
     - 0.3353%, 0.2120% (3.62, 2.29 mV)
   * - Decoded bits per 1,000 cycles; virus run length
     - 564.5; 19,190 cycles
     - 564.5; 19,190 cycles
   * - Coverage of lines and branches; mutants caught
     - 99.31%, 99.19%; 29 of 30, 18 of 20
     - 99.31%, 99.19%; 29 of 30, 18 of 20
   * - Cells of the synthesized netlist (sign-off's count)
     - 13,206
     - 13,203 (the patched RTL)

The pool's worst setup and hold paths lie outside the ECO and are the same
in both pools, and the fix's 22 cells add 0.006 mW. Throughput and the
virus run come from the locked testbench, which runs the release RTL in
``tdec_pool`` and the patched RTL in ``tdec_pool_eco``; the budget and
count cases do not occur in it, so its figures are equal. The flat timing
of release 1.3's pool is that of R26, since ``make signoff`` runs the own
checks on the ECO's pool alone.

4. Field cases
==============

On R29's build, ``make fields RTL_DIR=build/tdec_pool_eco/rtl``, ``make
fields-netlist`` and ``make fields-findings`` gave:

::

   fields, patched RTL:          13 passed, 0 failed, 4 open
   fields-netlist, ECO netlist:  13 passed, 0 failed, 4 open
   fields-findings, release 1.3: 5 passed, 0 failed, 0 open  (each X1 and X2 case fails, as wanted)
   fields-findings, patched RTL: 5 passed, 0 failed, 0 open

The four open cases are size_0, size_16, size_8129 and size_8191, listed
in ``signoff/pending`` as findings X3 and X4.

5. Not run
==========

The kit's extra DRC rules were left out at both levels, as in every run
above 10,000 cells. The field cases ran on the ECO's netlist with the
partition's RTL in its place; sign-off's gate-level runs of the locked
testbench are the only ones with the partition's netlist. The flat timing
and timing views of release 1.3's pool were not run again in R29 or R30.
