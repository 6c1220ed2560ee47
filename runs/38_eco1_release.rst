Release run of ECO 1 on both grades
===================================

Commit ``b36fcb4``, which holds run 37's record, was cloned into a fresh folder with an empty ``build/``. Both
released layouts were built (``make layout`` and ``make layout GRADE=1600`` side by side, 5 min 26 s), and then:

.. code-block:: text

   make eco-signoff SIGNOFF_FLAGS=--release SIGNOFF_CORES=8
   make eco-signoff GRADE=1600 SIGNOFF_FLAGS=--release SIGNOFF_CORES=8

Result
------

.. code-block:: text

   ilex_epu_eco1
   PASS  frozen       5 of 5 items passed, 302 s
   PASS  slack        42 of 42 items passed, 570 s
   PASS  bench        16 of 16 items passed, 711 s
   PASS  mutants      2 of 2 items passed, 3124 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS ilex_epu_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

   ilex_epu_1600_eco1
   PASS  frozen       5 of 5 items passed, 378 s
   PASS  bench        16 of 16 items passed, 472 s
   PASS  slack        42 of 42 items passed, 619 s
   PASS  mutants      2 of 2 items passed, 3287 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS ilex_epu_1600_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both ECO levels passed the release bars, with the record compared against run 37's figures and nothing open,
and every own check of ``make eco-checks`` passed on both layouts (15 of 15 each). Each ECO'd final DEF equals
run 36's and run 37's byte for byte. The two runs took 59 minutes each; other work shared the machine during the
first.

The script was changed after this commit (``0277b42``) only in how its closing layout check reads its report: a
line that is not part of a violation's entry now stops the stage too. Both ECO'd DEFs were built again with that
script in the working tree and are equal byte for byte to this run's.

The released levels were not run again in this clone. They passed the release bars for release 1.3 in run 34
(1.0, commit ``bdaef33``) and run 35 (the grade, commit ``7fd45be``). Since then no file of either level's
design, constraints, flow, configuration or record has changed, only the wording of the supply row in
``signoff/pending`` that the frozen check concerns, and both released final DEFs built in this clone equal byte
for byte those built from ``7fd45be`` in the working tree, the grade's being the layout that run 35 signed off. The run of release 1.0's level that was queued after the ECO
levels was stopped before its results, for the session's time, and is not counted.
