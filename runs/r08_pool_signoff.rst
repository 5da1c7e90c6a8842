..
   ---------------------------------------------------------------------------
   r08_pool_signoff.rst : first whole sign-off run of the pool
   ---------------------------------------------------------------------------

==============================
R08 First pool sign-off
==============================

1. Run
======

``signoff run`` of the pool ran whole on the build of R06, with the
partition's run of R07 as its level below.

2. Result
=========

Lock, size, placement, structure, antenna, grid, crossings, equivalence,
design, bench, parasitics, corners, coverage, clocks, rtl, sdc, routing,
macros, power and IR drop passed. The table gives the failures and their
report lines.

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - Check
     - Report line
     - Cause and fix
   * - slack
     - output_hold/shift/slow_1p08V_125C: -0.610 ns, apb_prdata[13]; 35 of 99
       endpoints. hold/shift/slow: -0.570 ns, link_request to the core's
       request synchronizer; 40 of 8063 endpoints
     - In shift the APB registers are clocked from clk through the test clock
       mux, a branch shorter than the mean arrival. A scripted ECO on the
       routed pool now repairs hold with the shift constraints (commit
       bc16418).
   * - electrical
     - slew/func/slow: 30 pins over; worst link_address[0] RESET_B 2.951 ns
       (at most 2.507)
     - Setup repair had strung unit buffers behind a tie cell of reset pins
       across the die. The ECO's slew repair resizes them.
   * - constrained, exceptions
     - 20 outputs have no set_output_delay: scan_out; 2 false paths match no
       path
     - The scan outputs now take the stream ports' 4 ns outside test, with
       no exception (commit 7600f19).
   * - lvs
     - 37 shorts among the pool's own nets in the strip, e.g. _00323_ with
       _00322_ with u_scheduler.blk_done_ready[3]
     - Under study: the partition's LEF leaves a window around each pin
       in which its GDS holds wires that the pool's router does not see.
   * - drc
     - M2.b (50) and M4.b (22) spacing at y 1,685.3, the north edge of the
       south partitions
     - Same cause as the shorts.
   * - gatesim
     - final netlist, seed 2: the SRAM wrappers' BIST_EN guard fired in the
       partition's RTL before reset
     - The guard now waits for the reset (commit b649f74).
