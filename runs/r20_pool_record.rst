..
   ---------------------------------------------------------------------------
   r20_pool_record.rst : the pool of commit 627a8fe, judged and recorded
   ---------------------------------------------------------------------------

=======================================================
R20 The pool of commit 627a8fe, judged and recorded
=======================================================

1. Run
======

Commit 627a8fe changes only the pool's ECO stage against run R19 (commit
43d044a): both hold repairs insert buffers without sizing cells down, and
slew and load are repaired once more after them. The build folder of R19
was copied, with its sign-off folder left out, and ``make all`` at commit
627a8fe redid the pool's ECO and the stages after it. The ECO log shows
the last load repair at work: it found one load miss and resized one cell,
and the worst shift hold after the ECO was 0.07 ns (the log's lines are in
``tools/excerpts/r20_eco.txt``).

2. Sign-off of the pool
=======================

``signoff run signoff/tdec_pool.toml -j 7 --record`` on that build passed
every check that it finished, electrical included (28 of 28, the miss of
R19 gone), and gatesim 22 of 22, IR and mutants. Its LVS ended in an
error, because the copied build folder held no sign-off report of the
partition at the start of the run:

::

   ERROR lvs   12 of 13 items passed, 1775 s
           error inside/tdec_subdecoder: nothing shows that this macro is clean:
           give its SPICE as netlist, or give its gds and sign that off first

Without that report the DRC check read the partitions flat, and after 36
minutes it was stopped, with the run, before it wrote a verdict or the
record. The pool's figures were then recorded with

::

   signoff run signoff/tdec_pool.toml --only bench,size,placement,exceptions,slack,power,routing \
     -j 8 --record --out build/signoff/eco_record

which passed all seven checks in 3 minutes and wrote 18 figures to
``runs/signoff.csv`` (commit e7e31fb). The table compares them with R17.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - R17 (b9074cb)
     - R20 (627a8fe)
   * - Setup slack, slow
     - +1.703 ns
     - +1.754 ns
   * - Hold slack
     - +0.050 ns
     - +0.074 ns
   * - Power at the virus window
     - 142.55 mW
     - 143.43 mW
   * - Cell area
     - 425,074 um2
     - 420,986 um2
   * - Wire length
     - 2,338,030 um
     - 2,328,460 um

``doc/integration.rst`` takes its layout figures from this build, with the
views, view check and flat timing run on a copy of it.

3. Not run
==========

This run gave no verdict on the pool's DRC and LVS at commit 627a8fe. Run
R21, a clean run of the whole sign-off, judges them.
