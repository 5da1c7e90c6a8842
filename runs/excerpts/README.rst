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
