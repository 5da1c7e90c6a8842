..
   ---------------------------------------------------------------------------
   README.rst : excerpts of sign-off and check reports
   ---------------------------------------------------------------------------

========
Excerpts
========

The files here are cut from the logs of run R10, with no other change. The
sign-off excerpt holds the verdict lines of
``signoff run signoff/tdec_subdecoder.toml -j 4 --record``; the others are
the verdict lines of ``checks/flat_timing.py``, ``checks/scan_shift.py``
(each level) and ``checks/four_state.py`` on the final netlists.

The files named ``r14_*`` come from run R14. ``r14_signoff.txt`` holds, for
each ``signoff run --only`` of that run, a line naming the level and the
checks, then the run's verdict, item and note lines as printed with ``-v``
and its figures line cut to the figures that the record uses.
``r14_flat_timing_before.txt`` and ``r14_flat_timing.txt`` hold the verdict
lines of ``checks/flat_timing.py`` on the layout before and after the
hot-spot work.

The files named ``r15_*`` to ``r21_*`` are cut from the log of
``make signoff`` in the run of that name: each level's sign-off lines from
its first line to its verdict, without the figures line, and for the own
checks the verdict lines of each check, the floorplan checks, the two
configuration checks and the partition's power and IR by instance.
