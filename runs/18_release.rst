Release 1.0, repeated with the clock stop check
===============================================

After run 17 the scratch model gained a check of the lane's data clock: the
scratch's write data must hold in the four cycles after a forward transform
in which the specification has the lane's clock stopped. It catches
sign-off's mutant 95, which survived every earlier run, and a committed copy
of the RTL with lane 1's data clock gate always open
(``tests/faults/lane_clock_ungated.patch``, ``check-clock-stop-fault``). Since
the testbench changed, the release was run again on commit ``f36a69d``, in a
fresh clone with an empty ``build/``:

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--release SIGNOFF_CORES=8
   make handoff

Result
------

.. code-block:: text

   PASS  bench        16 of 16 items passed, 248 s
   PASS  slack        42 of 42 items passed, 263 s
   PASS  gatesim      24 of 24 items passed, 1566 s
   PASS  mutants      2 of 2 items passed, 1774 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS ilex_epu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The mutant check caught 29 of 30 over all modules and 18 of 20 in control
logic, against 17 of 20 in run 17. The survivors are 13, 94 and 103.
Coverage stayed at 98.7% of lines and 98.0% of branches. The final DEF is
the one of runs 15 to 17, and every recorded figure equals run 16's. Every
own check of ``make checks`` passed, the new clock stop fault included, and
``make handoff`` built every view and passed every check and self-test.

.. list-table::
   :header-rows: 1

   * - step
     - from
     - to
     - wall time
   * - synthesis, layout, sign-off with the release bars, own checks
     - 08:57:23
     - 09:32:37
     - 35 min 14 s
   * - hand-off views and their checks
     - 09:32:37
     - 09:35:10
     - 2 min 33 s

Not run: a top-level placement of the abstract, flat timing in the engine
column, and DRC or LVS of the hand-off GDS and LEF outside sign-off.
