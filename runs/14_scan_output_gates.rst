Scan output gates
=================

The layout of run 13 passed sign-off, but the project's four-state check
of its final netlist failed in all six runs on one scan output.

.. code-block:: text

   XCHECK resets released at 24.990 ns
   XCHECK unknown scan_out[14:0] = 111111x00111101 at 29.240 ns
   XCHECK scan_out[14:0] samples 600 unknown 594
   four-state final netlist: 6 of 6 runs failed

Cause
-----

In functional mode a scan output shows the last flop of its chain. The
stitch step ends each chain on a flop whose data input reaches the core
reset through gates, which shows that the reset clears it but not that it
stays known afterwards. Chain 8 ended on ``g_lane[1].u_lane.mac_restart[1]``,
which loads ``mac_first[2]`` in every cycle after the release. In runs 11
and 12 the chains ended on other flops, and the check passed by chance.

Fix
---

Each scan output now passes an AND2x2 with ``scan_en`` at the end of its
chain, placed by the stitch step, so that it is low in functional mode
whatever the last flop holds. In shift ``scan_en`` is 1 and the gate passes
the chain. The scan tracer and the floorplan check follow a chain through
such a gate only where its other input is driven from ``scan_en``. A new
sample with the gate opened by ``scan_mode`` makes the tracer fail, and
the floorplan check failed on every chain of the gated layout before it
learned the rule.

The 16 gates moved the placement, and the first draw of the placer then
ended global routing with 3 gcell edges over capacity (at the back of T0 by
the corridor and in the lane zone). A trial with the M6 reserve cut from
20% to 15% still ended with one. The second draw ended with none, and the
flow takes it.

.. list-table::
   :header-rows: 1

   * - time
     - run
     - overflow, first route and end of stage
     - setup and hold WNS, flow final report (ps)
   * - 03:58
     - gates, first draw
     - 7, 3
     - +25.2, +9.5
   * - 03:59
     - gates, first draw, M6 reserve 15%
     - 4, 1
     - +23.1, +8.5
   * - 04:06
     - gates, second draw
     - 4, 0
     - +26.1, +6.7

Flow figures
------------

.. list-table::
   :header-rows: 1

   * - figure
     - run 13
     - this run (04:06)
   * - global-route overflow, first route and end of stage
     - 3, 0
     - 4, 0
   * - global-route wire
     - 0.995 m
     - 1.026 m
   * - setup and hold slack, flow final report
     - +16.2 ps, +7.4 ps
     - +26.1 ps, +6.7 ps
   * - router violations
     - 0
     - 0
   * - hold buffers
     - 7,651
     - 7,706
   * - design area, utilization
     - 33,546 um2, 66.3%
     - 33,559 um2, 66.4%

The nets that cross each north column are 131 (S0), 475 (T0 and W0), 539
(D0), 470 (D2 and R0) and 139 (R2), all within the budget of 608.

Sign-off
--------

The whole run with both modes on the 04:06 layout, 04:09 to 04:47 on eight
cores, gave SIGNOFF PASS and is recorded in ``signoff.csv``.

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   PASS  routing      6 of 6 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS ilex_epu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - run 13
     - this run
   * - setup slack, slow corner
     - +12.8 ps
     - +29.6 ps (``key_data[50]`` to the key ingress)
   * - output setup slack, slow corner
     - +60.0 ps
     - +85.5 ps (``key_ready``)
   * - hold slack, fast corner
     - +8.1 ps
     - +7.4 ps (a crossing register to a twiddle table's write data)
   * - worst slew, slow corner
     - 298 ps
     - 272 ps (a scan enable pin)
   * - clock latency and skew, ``core_clk`` at SS
     - 271 ps, 29.9 ps
     - 288 ps, 32.6 ps
   * - port registers from the mean arrival
     - 13.6 ps
     - 13.5 ps
   * - worst clock slew, typical corner
     - 26.9 ps
     - 30.0 ps
   * - static drop, VDD and VSS
     - 1.14%, 1.20%
     - 1.14%, 1.20%
   * - power
     - 171.0 mW
     - 171.0 mW
   * - routed wire
     - 0.804 m
     - 0.834 m

The worst hold path ends at an SRAM input, whose timing rests on the
macro's typical view, so that figure is an estimate.

Own checks
----------

``make checks`` (04:48) passes every check on this layout: the four-state
reset simulation of the RTL, the synthesized and the final netlist (all
scan outputs known), the scan shift through all 16 chains, the SLVT share
(13.10% of 92,496 cells) and the clock tree report, which reads 288.0 ps of
insertion and 32.7 ps of skew for ``core_clk`` at SS. The routed netlist is
equivalent to the RTL, and the floorplan check passes with 50 of 50 items.

Unchecked
---------

Paths into and out of the SRAMs, their power and the static drop rest on
the macros' typical view and are estimates. This layout is the placer's
second draw. Zero overflow was reached only in the last reroutes of the
global route stage (4, 3, 1, 1 and then 0 edges over capacity), so a small
change of the netlist or the flow can leave an edge or two over.

