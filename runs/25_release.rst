Release 1.1
===========

A fresh clone of the release commit ``f7e33f3`` with an empty ``build/``, and four commands in one script,
in this order:

.. code-block:: text

   make signoff GRADE=1600 SIGNOFF_FLAGS=--release SIGNOFF_CORES=8
   make handoff GRADE=1600
   make signoff SIGNOFF_FLAGS=--release SIGNOFF_CORES=8
   make handoff

The flow's tools ran on four threads each, sign-off on eight cores. CI ran beside the third command (see
below).

Results
-------

.. code-block:: text

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS ilex_epu_1600: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS ilex_epu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - step
     - from
     - wall time
     - result
   * - the grade: synthesis, layout, sign-off with the release bars, own checks
     - 13:45:38
     - 36 min 56 s
     - SIGNOFF PASS, ``record`` equal to run 24's figures; every own check passed
   * - the grade's hand-off views and their checks
     - 14:22:34
     - 2 min 23 s
     - every view built; pins, timing and constraint checks and their self-tests passed (``key_ready`` setup
       at SS with the driver +2.4 ps in the model)
   * - 1.0: synthesis, layout, sign-off with the release bars, own checks
     - 14:24:57
     - 38 min 8 s
     - SIGNOFF PASS, ``record`` equal to run 16's figures; every own check passed
   * - 1.0's hand-off views and their checks
     - 15:03:05
     - 3 min 0 s
     - every view built; pins, timing and constraint checks and their self-tests passed

The grade's final DEF equals run 24's byte for byte, and 1.0's equals that of runs 15 to 18, so release 1.0's
layout and figures stand unchanged beside the grade: setup +28.9 ps at SS and hold +6.7 ps at FF, 170.7 mW,
89,339 placed cells. Both sign-off runs counted 29 of 30 mutants caught over all modules and 18 of 20 in control
logic.

Pin positions
-------------

The two grades' LEF views have the same 529 signal pins and two supplies, on the same edges and layers, but
503 of the 531 pins stand at other positions along their edges: the flow's pin placer places each pin within
its edge's region from the placement of its cells, and the grade's placement differs from 1.0's. A top that
takes the grade in place of 1.0 must route to the grade's own pins; the grade is not a drop-in replacement at
the pin level. One layout on 1.0's pin placement missed setup and went over the SLVT cap (run 26;
``signoff/pending``, row ``grade_1600_pin_positions``).

CI
--

``.ci/run`` on a clean checkout of ``823f5c1`` (the release commit and documents after it), with an empty
``HOME``, from 14:23:48 to 14:51:45: every step passed, 1.0's and the grade's, in 27 min 57 s, with the
release run's sign-off of 1.0 beside it on eight cores for the whole time.
