ECO 1 recorded again on both grades from a clean checkout
========================================================

Run 36 changed how ``flow/eco1.tcl`` routes, so both ECO levels were recorded again. Commit ``7dafdb6`` was
cloned into a fresh folder with an empty ``build/``. Both released layouts were built (``make layout`` and
``make layout GRADE=1600`` side by side, 5 min 34 s), and then:

.. code-block:: text

   make eco-signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=8
   make eco-signoff GRADE=1600 SIGNOFF_FLAGS=--record SIGNOFF_CORES=8

and, beside the second, ``make handoff`` and ``make handoff GRADE=1600``, which build and check the released and
the ECO'd views of each grade. ``make eco-signoff`` applies the patch to ``build/eco1``, synthesizes the copy,
runs ``flow/eco1.tcl`` on the grade's routed database, signs the result off and runs the own checks on it.

Result
------

.. code-block:: text

   ilex_epu_eco1
   PASS  slack        42 of 42 items passed, 334 s
   PASS  frozen       5 of 5 items passed, 295 s
   PASS  bench        16 of 16 items passed, 408 s
   PASS  mutants      2 of 2 items passed, 2752 s
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF PASS ilex_epu_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

   ilex_epu_1600_eco1
   PASS  slack        42 of 42 items passed, 270 s
   PASS  frozen       5 of 5 items passed, 286 s
   PASS  bench        16 of 16 items passed, 320 s
   PASS  mutants      2 of 2 items passed, 2766 s
   PASS  goals        8 of 8 items passed, 0 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ilex_epu_1600_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Both ECO levels are signed off, and their figures are written to ``runs/signoff.csv`` in place of run 33's.
Every own check of ``make eco-checks`` passed on both layouts (15 of 15 each), and both ``make handoff`` runs
passed every check of the released and the ECO'd views; each ECO'd LEF equals release 1.0's:

.. code-block:: text

   HANDOFF FOOTPRINT: 0 of 531 reference pins differ, 0 missing, 0 added (0 moved, 0 reshaped, 0 on another layer, 0 with other shape counts, 0 with other attributes)
   HANDOFF FOOTPRINT PASS every pin and supply, the outline and the obstructions equal the reference

The sign-off runs took 52 and 50 minutes, the second beside the hand-off builds. Each ECO'd final DEF equals
run 36's byte for byte, and sign-off's slack figures are run 36's.

Before and after
----------------

Released figures are those recorded for release 1.2 (run 31, and again in runs 34 and 35).

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0, released
     - 1.0 with ECO 1
     - grade, released
     - grade with ECO 1
   * - sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - setup slack at SS, end
     - +28.9 ps, ``key_data[45]``
     - +28.2 ps, ``key_data[45]``
     - +9.2 ps, ``key_data[93]``
     - +10.2 ps, ``key_data[93]``
   * - hold slack at FF, end
     - +6.7 ps, ``scan_in[4]``
     - +6.3 ps, ``scan_in[4]``
     - +2.56 ps, ``key_valid``
     - +2.65 ps, ``key_valid``
   * - cells added, removed, resized, moved
     - 
     - 16, 0, 0, 0
     - 
     - 16, 0, 0, 0
   * - nets routed again
     - 
     - 51
     - 
     - 51
   * - frozen items: pins, pin order, outline, clock tree, placement
     - 
     - 0 changes each
     - 
     - 0 changes each
   * - cells placed
     - 89,339
     - 89,355
     - 87,667
     - 87,683
   * - SLVT share
     - 12.2%
     - 12.2%
     - 22.06%
     - 22.05%
   * - power at the workload, TT
     - 170.7 mW
     - 170.7 mW
     - 183.0 mW
     - 183.1 mW
   * - static IR drop, VDD / VSS
     - 1.14% / 1.26%
     - 1.14% / 1.26%
     - 1.22% / 1.34%
     - 1.22% / 1.34%
   * - clock insertion and skew at SS
     - 282.4 ps, 24.8 ps
     - 282.4 ps, 24.8 ps
     - 229.1 ps, 35.7 ps
     - 229.1 ps, 35.7 ps
   * - router violations
     - 0
     - 0
     - 0
     - 0
   * - mutants caught, all / control
     - 29 of 30 / 18 of 20
     - 29 of 30 / 18 of 20
     - 29 of 30 / 18 of 20
     - 29 of 30 / 18 of 20

The grade keeps its released margins, +9.2 ps setup and +2.6 ps hold. On 1.0 the port budgets moved by the
register that sign-off takes at the mean clock arrival (run 36): 0.7 ps of setup and 0.4 ps of hold were spent
there, with no clock net changed by 0.1 fF or more.
