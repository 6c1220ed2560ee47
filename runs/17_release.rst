Release 1.0
===========

The release run took commit ``9c32d1e`` into a fresh clone with an empty
``build/``, ran sign-off with the release bars through the same make
target, and then built and checked the hand-off views:

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--release SIGNOFF_CORES=8
   make handoff

Between run 16's commit and this one only documents, the hand-off rules and
checks, one testbench comment and one reason text of the clock gating check
changed. Synthesis and the layout came out as in run 16: the same final
DEF, and a GDS whose records are the same but for the dates that GDS keeps
for the library and each structure.

Result
------

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  mutants      2 of 2 items passed, 2031 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS ilex_epu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

With ``--release`` an open item fails, and none did. ``record`` compared
the run's figures with the 18 that run 16 wrote, and each was equal to its
recorded value within the rounding of ``runs/signoff.csv``. Every own check of ``make checks`` passed
again, the idle selection fault and the clock gating share included. The
two rows of ``signoff/pending`` are the project's own (the second draw's
global-route overflow and mutant 95), not sign-off items, and sign-off does
not judge them.

``make handoff`` built every view into ``build/handoff`` and passed every
check and self-test:

.. code-block:: text

   HANDOFF PINS PASS
   HANDOFF TIMING SS: 828 port checks, largest model - flat -0.65 ps (ct_tready setup), tolerance 1.0 ps
   HANDOFF TIMING TT: 828 port checks, largest model - flat -0.38 ps (ct_tready setup), tolerance 1.0 ps
   HANDOFF TIMING FF: 828 port checks, largest model - flat -0.30 ps (ct_tready setup), tolerance 1.0 ps
   HANDOFF SDC func_SS: worst setup 20.88 ps, implementation 20.88 ps, same
   HANDOFF SDC func_FF: worst hold 5.69 ps, implementation 5.69 ps, same

Wall time
---------

.. list-table::
   :header-rows: 1

   * - step
     - from
     - to
     - wall time
   * - synthesis, layout, sign-off with the release bars, own checks
     - 07:35:43
     - 08:15:05
     - 39 min 22 s
   * - hand-off views and their checks
     - 08:15:05
     - 08:17:51
     - 2 min 46 s

Figures
-------

As run 16: setup slack +28.9 ps at SS, hold slack +6.7 ps at FF, 170.7 mW
at the workload, static drop 1.26% on the worse rail, 0.788 m of wire,
clock latency 282 ps and skew 24.8 ps at SS. The README's targets table
gives the rest.

Not run: a top-level placement of the abstract, flat timing in the engine
column, and DRC or LVS of the hand-off GDS and LEF outside sign-off.

This run did not stay the release run. The testbench then gained the check
that catches mutant 95, and run 18 repeated the release on that commit.
