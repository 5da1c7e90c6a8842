..
   ---------------------------------------------------------------------------
   r13_pool_signoff_r10_design.rst : pool sign-off of the R10 design, by class
   ---------------------------------------------------------------------------

=============================================
R13 Pool sign-off of the R10 design, by class
=============================================

1. Run
======

``make all`` rebuilt both levels at commit c0d4f39, which holds the R10
design with the lock's new die-area goal, and ``signoff run
signoff/tdec_pool.toml -j 4`` ran whole on the pool. The run was stopped
after 3 h 10 min, so that its three deck processes of 8 to 17 GB each would
not starve the next run. The deck's extra rules were still running on one
core each, and LVS had extracted the layout but not compared it.

2. Result by class
==================

The table gives each class of check that R10 had left unfinished.

.. list-table::
   :header-rows: 1
   :widths: 16 18 66

   * - Class
     - Result
     - Report line, cause and fix
   * - gatesim
     - open, 11 of 22
     - ``fail synth/test=workload: fails from seed3: ... backward_without_start``,
       and the same for every other run of the synthesized pool from seed 3.
       The engine's registers sit behind a clock gate whose enable was
       cleared in reset, so from a start with the synchronized reset
       already low they never took their reset. Fixed by finding V1, which
       sets the enable in reset.
   * - mutants
     - pass, 2 of 2
     - survivors 21 (LLR bank address bit), 99 (march wait count) and 105
       (engine advance); 29 of 30 in the all-module draw.
   * - lvs
     - not finished
     - Extraction ended with ten warnings that tap labels of one supply net
       are shorted, which the twelve taps on two nets give. The comparison
       did not start.
   * - drc
     - not finished
     - The main deck and the extra rules were still running. Every later
       run leaves the extra rules out, as a release does above 10,000 cells.
   * - levels
     - not reached
     - It needs a partition run that passes on the same GDS and RTL; R10's
       partition run was open on its mutant score.
   * - record
     - not reached
     - ``runs/signoff.csv`` held partition rows only.
   * - goals
     - not reached
     - The die-area goal is the frozen outline's, which the layout keeps.

The other 24 checks passed as in R10, among them slack 69 of 69, electrical
28 of 28, crossings 9 of 9, power and IR drop (0.9 mV with the partitions
counted at zero, which run R12 found and fixed).

3. Unchecked
============

LVS, DRC, levels, record and goals of this design were not judged. The
design they would have judged is replaced by the one of run R15.
