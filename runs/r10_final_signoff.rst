..
   ---------------------------------------------------------------------------
   r10_final_signoff.rst : sign-off of both levels and the own checks
   ---------------------------------------------------------------------------

=====================================
R10 Sign-off of both levels
=====================================

1. Run
======

``make all`` rebuilt the pool at commit 6b78a87 with the
partition-edge openings of its LEF at the layer's spacing, a tie cell for
each reset pin held high, the macro clock fanout rule, the scan-output
constraints and the ECO stage. The partition's layout was unchanged from
R06, since its netlist was. Then ``signoff run`` ran whole on each level
with ``--record``, and the own checks ran on the final netlists, with the
flat droop figure read from the two sign-off IR dumps.

2. Partition
============

The verdict is SIGNOFF OPEN: 27 checks passed and the listed mutant score
stays open (25 of 30 against 26). Among the passed checks are gatesim (22 of
22: every run from three random starts and all ones, on the synthesized and
the final netlist, BIST included), equivalence, rtl, crossings, slack in
every mode and corner, clocks, electrical, routing, antenna, power, IR drop
(0.06%, 0.70 mV on VDD), DRC and LVS. ``excerpts/r10_tdec_subdecoder_signoff.txt``
holds the report lines.

3. Pool
=======

When this record was written, the pool's whole run had passed 24 checks:
lock, design, size, structure, antenna, grid, placement, crossings (9 of 9,
with the entry for the APB-domain chain end), equivalence, parasitics,
electrical (28 of 28, after the tie cells and the macro clock fanout rule),
corners, slack (69 of 69, after the ECO), bench, rtl, exceptions,
constrained, clocks, sdc, routing, coverage, power, macros and IR drop. Its
LVS, DRC, gatesim, mutants, levels and record checks had not finished, so its
verdict is not part of this record. The gate-level runs that had ended
showed every run from random start seed 3 on the synthesized pool stopping
at 165 ns on the partition RTL's assertion ``backward_without_start`` in the
interleaver, with the other starts passing; that item is listed as open. A scratch re-route with the same
partition LEF showed no LVS short, where R08 found 37.

4. Own checks
=============

Flat timing across the hierarchy passed every item in every mode and corner
(``excerpts/r10_flat_timing.txt``): setup +1.025 ns and hold +0.265 ns at the
slow corner, shift hold +0.284 ns after the ECO (R09 read -0.777 ns), skew
0.267 ns, largest insertion 3.693 ns against 5.0 ns, and 3.697 ns with every
clock cell scaled by its local drop at 1.25 times virus power, against
5.1 ns. Scan shift passed through all 24 chains with no wrong bit; the
chain lengths stay open as listed. The four-state check found every control
output known after reset on the RTL and the synthesized netlists.

The table gives the IR figures at 1.0 times virus power and, scaled
linearly, at 1.25 times.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Rail
     - 1.0 x
     - 1.25 x
     - Share at 1.25 x
   * - Partition VDD
     - 0.70 mV, 0.06%
     - 0.08%
     - 1.0%
   * - Pool VDD, taps to cells and partition pins
     - 0.99 mV, 0.09%
     - 0.11%
     - 1.0%
   * - Pool VSS
     - 0.75 mV, 0.07%
     - 0.09%
     - 1.0%
