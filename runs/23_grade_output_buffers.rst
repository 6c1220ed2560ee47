The grade's hand-off model and its output buffers
=================================================

``make handoff GRADE=1600`` in run 22's clone built every view of the grade, and the pin and constraint checks
and every self-test passed, but the timing check failed at SS:

.. code-block:: text

   HANDOFF TIMING SS: 828 port checks, largest model - flat -0.43 ps (ahb_hrdata[30] setup), tolerance 1.0 ps
   HANDOFF TIMING FAIL SS: key_ready setup: model slack -1.94 ps with the driver, budget missed

The model agreed with the flat timing of the same session within 0.43 ps, so the views are faithful; the
budget is what differs. Sign-off times ``key_ready`` with +27.3 ps at SS. The hand-off sessions count an
output's setup budget from the reference register's early arrival and credit the clock path that the launch
register shares with it, as the integration notes describe for the models; sign-off's timer, on the same
parasitics, took the reference register's late arrival and credited nothing. The reference register is the
same in both (the register at the mean arrival of 221.6 ps), so the difference is the early-to-late spread of
its arrival, 35 ps at SS, less the common-path credit. A top that times the grade with its Liberty sees the
stricter figure, so the block must meet it.

The ``key_ready`` path runs from ``u_key_ingress.ready_q`` through the reset gate (AOI21) and two inverters, all
SLVT, to the port buffer that the global-route hook puts back after the last repair, an LVT ``BUFx6f`` of
27.6 ps at SS. No repair follows that buffer, so its flavour is fixed by the hook.

Change
------

The grade's hook takes the SLVT twin, ``BUFx6f_ASAP7_75t_SL``, for every output port (``PORT_OUTPUT_BUFFER`` in
``flow/grade_1600.mk``; 1.0 keeps the LVT one). The layout was taken again from run 22's clock tree stage
(commit ``0c130f8`` with the setting on the command line), through global routing, the hold ECO and routing.

.. list-table::
   :header-rows: 1

   * - figure
     - run 22
     - with SLVT output buffers
   * - hand-off model, ``key_ready`` setup at SS with the driver
     - -1.9 ps (check fails)
     - +2.4 ps (every hand-off check and self-test passes)
   * - sign-off, ``key_ready`` setup at SS
     - +27.3 ps
     - +32.2 ps
   * - sign-off, worst setup (key stream input) at SS
     - +7.6 ps
     - +6.9 ps
   * - sign-off, worst hold (key stream input) at FF
     - +2.4 ps
     - +3.4 ps
   * - hold buffers, cells
     - 2,068 of 87,345
     - 2,081 of 87,372
   * - SLVT share
     - 16.50%
     - 16.52%
   * - overflow at the end of global routing
     - 0
     - 0 (1 edge after the design-rule repair, as before)

The placer's second draw, taken again from its clock tree stage of run 21 with the same setting, kept +4.2 ps
of setup at SS and +7.0 ps of hold at FF by sign-off's timing (``--only slack``), and ended global routing with
the same five edges over.

Decided
-------

The grade takes SLVT output port buffers. The layout changed, so the grade is signed off and recorded again
from a clean checkout (run 24).
