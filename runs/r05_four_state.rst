..
   ---------------------------------------------------------------------------
   r05_four_state.rst : unknown control output after reset
   ---------------------------------------------------------------------------

=====================================
R05 Four-state start-up check
=====================================

1. Run
======

``make four-state-rtl`` applied both resets to the pool's RTL, ran 400 idle
cycles and checked every control output for an unknown value each cycle.

2. Result and fix
=================

``dec_tuser`` was unknown in 397 of the 400 cycles (and in 398 on the
synthesized netlist). The output buffer reloaded its beat registers in every
idle cycle from fields that have no reset. The beat registers now load only
when a beat enters (commit c253a1d), and the check passes with every one of
the seven control outputs known in all 400 cycles. The previous RTL was run
again through the check and failed, as expected.
