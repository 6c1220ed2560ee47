Revision 1 of release 1.0 with ECO 2 through the release bars
=============================================================

Run 44's revision 1 layout of release 1.0 (ECO 1 and ECO 2 on the released layout, working tree of ``931919c``)
went through every check of sign-off with the release bars, with the current constraints. The figures that the
constraints moved (exceptions, excepted endpoints, synthesized cells and setup slack) had been renewed in
``runs/signoff.csv`` by a run of those checks alone with ``--record`` (run 44), so that the record check compares
the rest with run 37's figures. Before it, ``make handoff`` built and checked release 1.0's views and revision 1's.

.. code-block:: text

   signoff run signoff/ilex_epu_eco1.toml -j 6 --release
   make eco-checks
   make handoff

Sign-off
--------

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 395 s
   PASS  slack        42 of 42 items passed, 668 s
   PASS  bench        16 of 16 items passed, 2038 s
   PASS  gatesim      24 of 24 items passed, 4150 s
   PASS  mutants      2 of 2 items passed, 4734 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS ilex_epu_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

The run took 79 minutes on six threads. For its first 34 minutes the derivative's sign-off (run 48) was finishing
its gate simulations, DRC and mutants, and for its last 36 the grade's revision 1 (run 47) ran beside it, so that
both grades' runs ended before the session's end; the machine's memory peaked at 36 GB of 47.

.. list-table::
   :header-rows: 1

   * - figure
     - ECO 1 (run 38)
     - ECO 1 and ECO 2 (this run)
   * - frozen: cells added, removed, resized, moved; nets routed again
     - 16, 0, 0, 0; 51
     - 16, 0, 0, 0; 53
   * - setup at SS
     - +28.2 ps (``key_data[45]``)
     - +29.1 ps (``key_data[45]``)
   * - hold at FF
     - +6.3 ps (``scan_in[4]``)
     - +6.3 ps (``scan_in[4]``)
   * - clock insertion, skew; port registers from the mean
     - 282 ps, 24.8 ps
     - 282.4 ps, 24.8 ps; 10.5 ps
   * - power, IR drop VDD / VSS
     - 170.7 mW, 1.14% / 1.26%
     - 170.7 mW, 1.14% / 1.26%
   * - exceptions, crossings
     - 18, 216
     - 19, 216
   * - synthesized cells (the patched RTL), cells placed
     - 76,290, 89,355
     - 75,578, 89,355
   * - coverage
     - 98.7% lines, 98.0% branches
     - 98.65% lines, 98.00% branches
   * - mutants caught
     - 29 of 30, 18 of 20
     - 29 of 30, 18 of 20 (survivors 13, 94 and 103, as before)

Own checks and hand-off
-----------------------

Every own check of ``make eco-checks`` passed on the layout, 15 of 15, with the four-state and idle runs on the
patched RTL, the scan shift through all 16 chains, 12.2% SLVT, the clock tree (24.8 ps of skew at SS) and 97.1% of
the flops behind a clock gate.

``make handoff`` built release 1.0's views and revision 1's in ``build/handoff_eco1``, and every check of both
passed. Revision 1's LEF equals release 1.0's:

.. code-block:: text

   HANDOFF FOOTPRINT: 0 of 531 reference pins differ, 0 missing, 0 added (0 moved, 0 reshaped, 0 on another layer, 0 with other shape counts, 0 with other attributes)
   HANDOFF FOOTPRINT PASS every pin and supply, the outline and the obstructions equal the reference
