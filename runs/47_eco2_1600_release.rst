Revision 1 of the 1.6 GHz grade with ECO 2 through the release bars
===================================================================

Run 44's revision 1 layout of the grade (ECO 1 and ECO 2 on the grade's released layout, working tree of
``931919c``) went through every check of sign-off with the release bars and the current constraints at 625 ps,
after the figures that the constraints moved had been renewed alone (run 44). ``make handoff GRADE=1600`` had
built and checked the grade's views and revision 1's before it.

.. code-block:: text

   signoff run signoff/ilex_epu_1600_eco1.toml -j 6 --release
   make eco-checks GRADE=1600
   make handoff GRADE=1600

Sign-off
--------

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 418 s
   PASS  equiv        6 of 6 items passed, 1242 s
   PASS  bench        16 of 16 items passed, 1322 s
   PASS  rtl          6 of 6 items passed, 3228 s
   PASS  drc          3 of 3 items passed, 3887 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS ilex_epu_1600_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

The run took 71 minutes on six threads; for its first 36 minutes revision 1 of release 1.0 (run 46) ran beside
it, and for its last 28 the CI script in a clean clone of ``627a25c``.

.. list-table::
   :header-rows: 1

   * - figure
     - ECO 1 (run 38)
     - ECO 1 and ECO 2 (this run)
   * - frozen: cells added, removed, resized, moved; nets routed again
     - 16, 0, 0, 0; 51
     - 16, 0, 0, 0; 53
   * - setup at SS
     - +10.2 ps (``key_data[93]``)
     - +10.2 ps (``key_data[93]``)
   * - hold at FF
     - +2.65 ps (``key_valid``)
     - +2.65 ps (``key_valid``)
   * - clock insertion, skew; port registers from the mean
     - 229 ps, 35.7 ps
     - 229.1 ps, 35.7 ps; 19.7 ps
   * - power, IR drop VDD / VSS
     - 183.1 mW, 1.22% / 1.34%
     - 183.1 mW, 1.22% / 1.34%
   * - exceptions, crossings
     - 18, 216
     - 19, 216
   * - synthesized cells (the patched RTL), cells placed
     - 76,290, 87,683
     - 75,578, 87,683
   * - mutants caught
     - 29 of 30, 18 of 20
     - 29 of 30, 18 of 20 (survivors 13, 94 and 103)

Own checks and hand-off
-----------------------

Every own check of ``make eco-checks GRADE=1600`` passed, 15 of 15: the four-state and idle runs on the patched
RTL at 625 ps, the scan shift through all 16 chains, 22.05% SLVT, the clock tree (35.8 ps of skew at SS, within the
aim of 40) and 97.1% of the flops behind a clock gate.

``make handoff GRADE=1600`` built the grade's views and revision 1's in ``build/grade_1600/handoff_eco1``, every
check of both passed, and both LEFs equal release 1.0's in all 531 pins, supplies, outline and obstructions.
