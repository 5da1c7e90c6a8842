..
   ---------------------------------------------------------------------------
   r18_pool_ir.rst : pool power and IR with the measured partition power
   ---------------------------------------------------------------------------

=======================================================
R18 Pool power and IR with the measured partition power
=======================================================

1. Run
======

The pool's power check counts each partition copy at the power set in its
configuration, since the partition's Liberty carries none. Runs R15 to R17
still counted R14's 32.14 mW, while the partition's own power run measured
32.39 mW each time. Commit 54bf294 sets 32.39 mW. On the build of run R17
(commit b9074cb, whose layout the later commit does not change),

::

   signoff run signoff/tdec_pool.toml --only power,ir -j 8 -v --out build/signoff/r18_pool_ir

ran the pool's power and IR checks again.

2. Result
=========

Both passed. The table gives the figures against R17's.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - R17 (32.14 mW a partition)
     - R18 (32.39 mW a partition)
   * - Pool power on the virus window
     - 142.5 mW
     - 143.5 mW
   * - VDD drop at 1.0 x
     - 0.3337% (3.60 mV)
     - 0.33602% (3.63 mV) at _17105_ (2967.47, 1720.23)
   * - VSS drop at 1.0 x
     - 0.20787% (2.25 mV)
     - 0.20917% (2.26 mV) at clkbuf_1_0_0_clock_hub_net_0 (1560.44, 1693.74)

At 1.25 times the pool's VDD drop is 0.42% against its share of 1.0%. The
other checks of the pool were not run again.
