Release bars on the 1.6 GHz grade's released level
=================================================

Release 1.3 asks that both released grades still pass sign-off. Release 1.0's level passed the release bars
again in run 34; the grade's had not been run with them since release 1.2 (run 31).

Commit ``7fd45be`` was cloned into a fresh folder with an empty ``build/``. Both released layouts were built
(``make layout`` and ``make layout GRADE=1600`` side by side, 5 min 26 s, beside other layout runs on the same
machine), and then:

.. code-block:: text

   signoff run signoff/ilex_epu_1600.toml -j 8 --release
   make checks GRADE=1600

These are the first two steps of ``make signoff GRADE=1600``; its third, the ECO level, was left out, since the
ECO script changed after this commit (run 36).

Result
------

.. code-block:: text

   PASS  frozen       2 of 2 items passed, 366 s
   PASS  slack        42 of 42 items passed, 379 s
   PASS  routing      6 of 6 items passed, 1396 s
   PASS  drc          3 of 3 items passed, 2142 s
   PASS  mutants      2 of 2 items passed, 2275 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   figures: ... power_mw=183.05 period_ns=0.625 setup_slack_ns=0.009205 hold_slack_ns=0.002562 ...
   SIGNOFF PASS ilex_epu_1600: 30 passed; not applicable: antenna, rebuilt, levels, faults

The release bars held with the record compared and nothing open for this level, and all 15 own checks of ``make
checks GRADE=1600`` passed. The run took 38 minutes. The grade's final DEF built in this clone equals the one
built in the working tree of the same day byte for byte, and its slack figures are those recorded for release
1.2 (+9.205 and +2.562 ps).
