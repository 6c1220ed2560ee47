The derivative with ECO 2 signed off by the command and recorded
================================================================

Run 45's layout of ``ilex_epu_3lane`` (revision 1's RTL with ECO 2, the current constraints) went through every
check of sign-off with ``--record`` on the working tree of ``931919c``, and then through the project's own checks:

.. code-block:: text

   signoff run signoff/ilex_epu_3lane.toml -j 4 --record
   make checks LANES=3 CHECKS_COPY=build/3lane

Sign-off
--------

.. code-block:: text

   PASS  slack        42 of 42 items passed, 1547 s
   PASS  clocks       16 of 16 items passed, 3869 s
   PASS  exceptions   3 of 3 items passed, 3869 s
   PASS  constrained  19 of 19 items passed, 3869 s
   PASS  gatesim      24 of 24 items passed, 6465 s
   PASS  drc          3 of 3 items passed, 7199 s
   PASS  mutants      2 of 2 items passed, 7608 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ilex_epu_3lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The run took 127 minutes, against 77 to 87 for run 42. The twelve RTL runs took 44.7 s together, over the 40 s that
sign-off advises, and the gate simulations of ``test=markers,then=stop_race`` took 14 to 15 minutes each on the
final netlist. From its 95th minute the sign-off run of revision 1 of release 1.0 (run 46) shared the machine.

.. list-table::
   :header-rows: 1

   * - figure
     - run 42
     - this run
   * - setup / hold slack
     - +13.9 / +10.1 ps
     - +27.6 / +8.6 ps
   * - clock mean arrival and skew at SS
     - 291 ps, 50.2 ps
     - 283.6 ps, 42.6 ps
   * - port registers from the mean arrival
     - 18.0 ps
     - 22.0 ps
   * - power, IR drop VDD / VSS
     - 203.4 mW, 1.19% / 1.47%
     - 204.0 mW, 1.19% / 1.28%
   * - synthesized cells (sign-off's count), placed cells
     - 106,622, 125,428
     - 106,829, 124,157
   * - SLVT share, final
     - 14.0%
     - 14.75%
   * - coverage
     - 98.66% lines, 98.00% branches
     - 98.65% lines, 98.00% branches
   * - mutants caught
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
   * - crossings, exceptions
     - 216, 18
     - 216, 19

The survivors are run 42's: lane 2's scratch read gate's enable stuck at 1, and the reset of lane 0's prefetch
``fill_valid`` stuck inactive (the verification notes, section Three lanes).

Own checks
----------

Every own check passed but two:

.. code-block:: text

   CLOCK TREE FAIL core_clk skew 42.7 ps above the aim of 40 ps at SS
   GATING u_ahb_slave                      189      24   12.70%
   GATING total                          21438   20720   96.65%
   GATING FAIL 9 faults

The clock tree meets the aim at TT (36.3 ps) and FF (33.1 ps). The clock gating check fails because synthesis
under the current constraints left most of the AHB slave's registers ungated, where run 39's netlist had them
behind clock gates; the synthesis tool times fabric paths against the one-core-period bound (the tools' notes).
Both stand in signoff/pending with the global-route and corridor rows of run 45. The derivative is therefore not
signed off, and it was not synthesized or laid out again in this run.
