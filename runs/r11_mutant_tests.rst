..
   ---------------------------------------------------------------------------
   r11_mutant_tests.rst : tests for the partition's mutant survivors
   ---------------------------------------------------------------------------

=====================================
R11 Tests for the mutant survivors
=====================================

1. Run
======

``signoff run`` ran the function checks of both levels (``--only
lock,design,bench,coverage,mutants -j 4``), the partition first at commit
c0d4f39 and then both levels with the new tests at commit 735e78c.

2. Cause
========

The partition's draw had five survivors. Its mutants are judged by the
pool's testbench, with the mutated partition in all four instances and
without the RTL's assertions, so a mutant counts only when it changes what
the pool shows at its ports. Two survivors were in the LLR banks' march:
one ends the march after its first background, the other turns every
element into writes. A fault-free memory passes either way, and the bench
did not time the test.

3. Fix
======

The ``bist`` run now bounds the test to 2048 x 10 x 7 cycles within 1%,
which the interface specification gives. Both march survivors fail it.

.. code-block:: text

   mutant 20: memory BIST ended within 61549 cycles of its start, at least 141927 expected
   mutant 100: memory BIST ended within 86121 cycles of its start, at least 141927 expected

The ``crcfail`` run also takes two new cases, blocks decided by their tail
and blocks that saturate at both ends, and each code block's iteration count
and stop reason are compared with the model's table. A stuck read bit on one
macro of each kind runs outside sign-off (``make unit``).

The table gives the mutant scores before and after.

.. list-table::
   :header-rows: 1
   :widths: 30 20 25 25

   * - Level
     - Commit
     - All modules (bar 85%)
     - Control (bar 70%)
   * - ``tdec_subdecoder``
     - c0d4f39
     - 25 of 30, 83.3%
     - 18 of 20, 90%
   * - ``tdec_subdecoder``
     - 735e78c
     - 26 of 30, 86.7%
     - 19 of 20, 95%
   * - ``tdec_pool``
     - 735e78c
     - 29 of 30, 96.7%
     - 18 of 20, 90%

The pool was not rerun at c0d4f39. The eleven runs took 15.9 s of
simulation before and 16.4 s after, and ``crcfail`` grew from 42,245 to
90,701 cycles.

4. Survivors
============

Four survivors of the partition's draw were not caught, and no test was
found that can show them at the pool's ports.

* The write queue's compare with address bit 6 stuck at 1 (survivor 0) and
  its pop that ignores a direct write (survivor 19). At W = 16 the queue is
  used only where a drain meets the next block's first natural half, 1,152
  times in the ``mixed`` run and never in the others. The kit's two-port
  model serves a same-word read and masked write correctly, and the writes
  alternate between the macros every cycle, so a queued write always leaves
  in the next cycle. Only the wrapper's same-word assertion sees either
  mutant, and the mutant runs carry no assertions.
* The tail index held with bit 1 at 0 while no step issues (survivor 7).
  The tail steps always issue in the three cycles after the last window
  begins, because the engine's input queue never holds more than four of
  its five entries, so the changed value is never read.
* The stored value saturating low at -255 instead of -256 (survivor 13). In
  the interleaved half it moves both the a-posteriori LLR and the input of
  that step by one, so the step's extrinsic value is unchanged. A search of
  13,496 random blocks in the model with this change found no block whose
  bits, iterations or stop reason differed, and the new saturation case
  passes with it.

The partition's control draw keeps one survivor (96), which copies the
docked block size into the loading bank's length register in every cycle
instead of only with a command. It was not analysed further.

The pool's survivors are an LLR bank address bit inverted at every access
(survivor 21), a wait counter of the descriptor march that is not read while
the march runs (survivor 99) and the engine's backward address advancing
during a stall (survivor 105). They were not analysed further.
