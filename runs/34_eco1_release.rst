Release run of ECO 1 on release 1.0
====================================

Commit ``bdaef33``, which holds run 33's record, was cloned into a fresh folder with an empty ``build/``. Both
released layouts were built (4 min 13 s side by side), and then:

.. code-block:: text

   make eco-signoff SIGNOFF_FLAGS=--release SIGNOFF_CORES=8

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 305 s
   PASS  bench        16 of 16 items passed, 687 s
   PASS  mutants      2 of 2 items passed, 2383 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS ilex_epu_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

The release bars held, with the record compared against run 33's figures and nothing open, and every own check
of ``make eco-checks`` passed. The ECO'd final DEF equals run 33's and run 32's byte for byte. The run took 42
minutes.

The grade's ECO level was not run with the release bars: it is open on one of its own targets (run 33), and an
open level cannot pass them.

Released 1.0 again
------------------

In the same clone, after the ECO, release 1.0's level was run with the release bars as ``make signoff`` runs it
before the ECO:

.. code-block:: text

   signoff run signoff/ilex_epu.toml -j 8 --release
   make checks

.. code-block:: text

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS ilex_epu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every own check passed (15 of 15). The grade's released level was not run again with the release bars in this
session; its final DEF built in this clone equals run 31's byte for byte.
