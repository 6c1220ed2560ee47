ECO 1 recorded on both grades from a clean checkout
===================================================

Commit ``7836622`` was cloned into a fresh folder with an empty ``build/``. Both released layouts were built
(``make layout`` and ``make layout GRADE=1600`` side by side, 3 min 42 s), and each final DEF equals release 1.2's
byte for byte (run 31). Then:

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
   PASS  frozen       5 of 5 items passed, 244 s
   PASS  bench        16 of 16 items passed, 327 s
   PASS  mutants      2 of 2 items passed, 2207 s
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF PASS ilex_epu_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

   ilex_epu_1600_eco1
   PASS  frozen       5 of 5 items passed
   PASS  mutants      2 of 2 items passed, 2687 s
   FAIL  goals        7 of 8 items passed, 0 s
           fail nets_rerouted: 52 (at most 51)
   SIGNOFF FAIL ilex_epu_1600_eco1 (not signed off): 28 passed; failed: goals; not applicable: antenna, rebuilt, levels, faults, record

1.0's ECO level is signed off, with its figures recorded under ``ilex_epu_eco1``, and every own check of ``make
eco-checks`` passed on it. The grade's ECO level passed every check but one of the ECO's own targets: 52 nets
routed again against the plan's 51. The figures of both were written to ``runs/signoff.csv``, and ``make
eco-checks GRADE=1600``, which make did not reach after the failure, was run by hand in the same clone and
passed every check. The sign-off runs took 39 and 46 minutes, the second beside the hand-off builds.

The net over the target is ``u_ahb_slave._0056_``, a local net beside the ID gates at (8.2, 163.4) µm. The router
moved its 0.6 µm jog on M2 and M3 to make way for the new wires. The plan had counted only the nets whose pins
change. The run in the working tree (run 32) had the same 52, which the record of that run missed. Two more
attempts were made on the grade's database, judged by comparing the final DEFs:

.. list-table::
   :header-rows: 1

   * - attempt
     - nets routed again
     - hold at ``key_valid``, FF
   * - the committed script: touched nets routed anew
     - 52
     - +2.52 ps
   * - one site of padding on both sides of each new gate
     - 53
     - not timed
   * - the touched nets' old wires kept, only their new branches routed
     - 51
     - +2.10 ps (run 32)

Keeping the old wires meets the count but spends 0.4 ps more of the grade's thinnest hold margin, so the script
stays as it is, and the miss is listed in ``signoff/pending`` with its cause. With that row the grade's ECO level
is open, not signed off.

Hand-off
--------

Both ``make handoff`` runs passed every check of the released and of the ECO'd views. Each ECO'd LEF equals
release 1.0's:

.. code-block:: text

   HANDOFF FOOTPRINT: 0 of 531 reference pins differ, 0 missing, 0 added (0 moved, 0 reshaped, 0 on another layer, 0 with other shape counts, 0 with other attributes)
   HANDOFF FOOTPRINT PASS every pin and supply, the outline and the obstructions equal the reference

Before and after
----------------

Released figures are run 31's (release 1.2).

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
     - 28 passed, ``goals`` failed (listed)
   * - setup slack at SS, end
     - +28.9 ps, ``key_data[45]``
     - +26.8 ps, ``key_data[45]``
     - +9.2 ps, ``key_data[93]``
     - +10.9 ps, ``key_data[93]``
   * - hold slack at FF, end
     - +6.7 ps
     - +6.6 ps
     - +2.56 ps, ``key_valid``
     - +2.52 ps, ``key_valid``
   * - cells added, removed, resized, moved
     - 
     - 16, 0, 0, 0
     - 
     - 16, 0, 0, 0
   * - nets routed again
     - 
     - 51
     - 
     - 52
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
   * - cycles per product, sustained
     - 12,724
     - 12,724
     - 12,724
     - 12,724

The patched synthesis, which is the reference of both ECO'd netlists, has 76,290 cells against the released
76,064, since it is a new synthesis of the patched RTL; the layouts keep the released netlists.
