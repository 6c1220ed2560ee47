Release 1.2
===========

A fresh clone of ``49f427e`` with an empty ``build/``, and two commands in one script, in this order:

.. code-block:: text

   make signoff GRADE=1600 SIGNOFF_FLAGS=--release SIGNOFF_CORES=8
   make signoff SIGNOFF_FLAGS=--release SIGNOFF_CORES=8

The first command built release 1.0's layout, which the grade's frozen check starts from, then the grade's
synthesis and layout. The flow's tools ran on four threads each, sign-off on eight cores. Run 30's hand-offs ran
beside the first command for its first five minutes. The commits after ``49f427e`` change documents, run
records and the pending list only.

Results
-------

.. code-block:: text

   PASS  frozen       2 of 2 items passed, 262 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS ilex_epu_1600: 30 passed; not applicable: antenna, rebuilt, levels, faults

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS ilex_epu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - step
     - from
     - wall time
     - result
   * - 1.0's layout, the grade's synthesis and layout, the grade's sign-off with the release bars, own checks
     - 19:33:21
     - 40 min 10 s
     - SIGNOFF PASS, ``frozen`` with no pin or outline change, ``record`` equal to run 30's figures; every own
       check passed
   * - 1.0's sign-off with the release bars, own checks
     - 20:13:31
     - 30 min 47 s
     - SIGNOFF PASS, ``record`` equal to run 16's figures; every own check passed

Both final DEFs equal run 30's byte for byte, and 1.0's also equals release 1.1's (run 25). The hand-off views
were built and checked in run 30's clone from the same layouts: ``make handoff`` and ``make handoff GRADE=1600``
passed every check, the grade's footprint check among them. They were not built again in this clone.
