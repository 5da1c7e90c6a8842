..
   ---------------------------------------------------------------------------
   r15_clean_signoff.rst : clean sign-off of the findings' design, commit 9916aea
   ---------------------------------------------------------------------------

==========================================================
R15 Clean sign-off of the findings' design, commit 9916aea
==========================================================

1. Run
======

Commit 9916aea holds the fixes of findings V1 to V6 and V8: the engine
clock enabled in reset (V1), the reset synchronizers without their test
bypass so that the pool's enables are gated (V2), 24 scan chains (V3), the
new testbench checks (V4), the partition's power by instance (V5), the
planned sizes (V6), and the local straps and spread clock buffers (V8). A
clean clone went into an empty build folder and ran

::

   make signoff SIGNOFF_FLAGS=--record

which built both levels to GDS and views in 9 minutes and started the
partition's whole sign-off 11 minutes in. A first attempt with
``--release --record`` stopped at once, since sign-off writes the record
only in a run of its own.

2. Partition
============

The partition's run ended SIGNOFF PASS after 38 minutes, with 29 checks
passed and frozen, rebuilt, levels, faults and record not applicable (the
record was written). ``excerpts/r15_tdec_subdecoder_signoff.txt`` holds
the verdict lines and the main items. The table gives its figures.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Value
   * - Slack, worst of every mode and corner
     - recovery +0.781 ns (rst_n), setup +1.035 ns, hold +0.121 ns (fast)
   * - Power on the virus window
     - 32.39 mW
   * - IR drop at 1.0 x
     - VDD 0.031% (0.334 mV), VSS 0.035% (0.38 mV)
   * - Mutants
     - 26 of 30 (86.7%), control 19 of 20
   * - Coverage
     - 99.48% lines, 99.35% branches
   * - Gate level
     - 22 of 22, seeds 1 to 3 and all ones, synthesized and final
   * - DRC, LVS
     - 590 rules, no marker; 69,363 instances compared, no fault
   * - Cells, die area
     - 21,720 synthesized; 2,616,760 um2 against the goal of 2,650,000

3. Pool
=======

The pool's run failed two classes in its first 15 minutes:

::

   FAIL  electrical   22 of 28 items passed
     fail slew/func/slow_1p08V_125C: 5 pins over; worst _16601_/B1 2.588 ns (at most 2.507),
          clockgate$_167/GATE 2.513 ns (at most 2.507)
     fail capacitance/func/slow_1p08V_125C: 2 pins over; worst load_slew9286/X 309.1 fF
          (at most 300), u_control_registers.iteration_count[19]$_DFFE_PN0P_/Q 608.8 fF (at most 600)
   FAIL  clocks       16 of 21 items passed
     fail port_skew/func/slow_1p08V_125C/clk: 0.76046 ns (at most 0.5),
          u_output_reassembly.dec_tdata[18]$_DFFE_PN0P_/CLK at 3.318, mean 4.079
     fail slew/func/typ_1p20V_25C: 573.86 ps (at most 150),
          u_control_registers.link_rdata[18]$_DFFE_PP_/CLK; 32 of 3610 pins over

Both come from the pool's new clock gates. Each gate had moved to the
centre of its registers and handed them to one buffer there. The gate of
``link_rdata[20:14]`` drives registers in the strip and three beside the
APB pins on the south edge, 1.7 mm away, from one buffer, hence the slew.
The gate of the ``dec_tdata`` registers also drives the scan lock-up latch
of chain 23 at the south edge, which pulled its buffer 1.9 mm from the
registers and made them 0.76 ns early. The electrical misses are the gate
enables that now reach gates in new places, up to 3% over at sign-off's
maximum RC, which the flow's repair at nominal RC did not see.

4. Fix
======

Commit b5a81a6 has the tree builder build every gated branch first, as
the partition's clock tree stage does, so that a gate's registers are
clustered by place, and the pool's tree then balances each branch as one
sink. The ECO repairs slew and load with 15% in hand. On the rebuilt pool
``signoff run --only electrical,clocks,slack`` passed 28 of 28, 21 of 21
and 72 of 72 items, and the tree's late skew fell from 0.89 ns to
0.22 ns (largest insertion 4.29 ns). The whole clean run is repeated on
that commit as run R16.

5. Unchecked
============

The pool's run of this commit went on at low priority beside R16 for half
an hour and was then stopped, to leave R16 the cores. By then it had passed
lock, size, design, structure, grid, antenna, placement, bench (15 of 15),
equiv, crossings (8 of 8), parasitics, corners, slack (72 of 72), macros,
coverage, exceptions, constrained, sdc, routing, gatesim (22 of 22), rtl,
power and IR drop (2 of 2), beside the two failures above. Its DRC, LVS,
mutants, levels, goals and record checks did not finish. A release run of
the partition at commit 16b3a8f was stopped for the same reason, half-way.
The own checks did not run, since ``make signoff`` runs them after both
levels. An earlier attempt on the same commit, which stopped at the
sign-off's refusal of ``--release --record``, had run them: scan shift
through all 24 chains, four-state start-up and the floorplan checks passed,
and flat timing passed every item but insertion with droop, which needs the
IR dumps of a sign-off run (insertion 4.211 ns, skew 0.393 ns at the slow
corner, hold +0.063 ns at the fast one).
