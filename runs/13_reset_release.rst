Reset release to the stream ports
=================================

Run 12 took the placer's second draw, because the first missed setup by
63 ps on the path from the core reset synchronizer to ``ct_tready``.

.. code-block:: text

   u_reset_sync.stage2 (clock at 319.8) -> AND2 -> 6 reset tree buffers -> OR2 -> 5 inverters -> ct_tready
   data arrival 666.34 ps, slack -63.15 ps at global route

Cause
-----

The synchronized reset gates ``key_ready``, ``ct_tready`` and ``res_tvalid``
so that they fall as soon as ``core_rst_n`` falls. The same net resets most
of the core, so the path to each port ran through the reset distribution
buffers, and its length followed the draw. The release itself cannot reach
these ports in the cycle in which it happens: the register at each gate's
other input is cleared by the same reset, so it still holds 0 in that cycle.

Fix
---

- The functional constraints give the paths from the synchronizer's second
  flop to the three ports two cycles for setup, with hold at the launch
  edge.
- The testbench checks in every run that the three ports are low up to the
  third ``core_clk`` edge after ``core_rst_n`` rises. A copy of the RTL in
  which ``key_ready`` is the synchronized reset alone fails this check in
  run ``test=core_reset``. The interface states the rule.

With the multicycle path both draws met timing at global route and ended
it with no overflow. After routing, the ``key_ready`` path from its ready
register kept 5.1 ps (first draw) and 0.9 ps (second draw). The register's
clock arrived 47 ps after the reference of the port budget, and the BUFx4
that the flow puts on a port after the last repair took 42 ps into 11.9 fF.
Output ports now get a BUFx6f there, and the flow goes back to the first
draw.

.. list-table::
   :header-rows: 1

   * - time
     - run
     - setup WNS at global route (ps)
     - setup and hold WNS, flow final report (ps)
     - overflow, end of global route
   * - 02:12
     - multicycle path, first draw, BUFx4 at outputs
     - +10.3
     - +5.1, +5.5
     - 0
   * - 02:12
     - multicycle path, second draw, BUFx4 at outputs
     - +25.1
     - +0.9, +9.1
     - 0
   * - 02:22
     - first draw, BUFx6f at outputs
     - +10.3
     - +16.2, +7.4
     - 0
   * - 02:22
     - second draw, BUFx6f at outputs
     - +25.1
     - +16.1, +7.3
     - 0

Flow figures
------------

.. list-table::
   :header-rows: 1

   * - figure
     - run 12
     - this run (02:31)
   * - global-route overflow, first route and end of stage
     - 5, 0
     - 3, 0
   * - global-route wire
     - 1.002 m
     - 0.995 m
   * - setup and hold slack, flow final report
     - +21.6 ps, +6.1 ps
     - +16.2 ps, +7.4 ps
   * - router violations
     - 0
     - 0
   * - hold buffers
     - 7,508
     - 7,651
   * - design area, utilization
     - 33,545 um2, 66.3%
     - 33,546 um2, 66.3%

The global route reached no overflow only at its last reroute, after the
port buffers (3, 2, 1, 1 and then 0 edges over capacity).

Scan enable slew
----------------

A whole sign-off run of the 02:31 layout (02:32 to 03:05) failed one check, and was stopped
before its mutant check once every other check had passed.

.. code-block:: text

   FAIL  electrical   11 of 13 items passed
     fail slew/func/SS: 3 pins over; worst g_lane[0].u_lane.write_data[30]$_DFF_P_/SE 0.3267 ns (at most 0.32)
     fail slew/shift/SS: 3 pins over; worst g_lane[0].u_lane.write_data[30]$_DFF_P_/SE 0.3267 ns (at most 0.32)

The three pins hang on one BUFx2 of the scan enable tree, whose six loads
span 89 um. The tree is built at global route, where its pins read under
the 288 ps that repair aims at, and detailed routing made the wire longer.
Of its 578 buffers, 112 had drive 2 and 53 drive 3.

A trial at 02:56 raised them to drive 4 at global route. It moved cells
and routes, and global routing then ended with one edge over capacity at
the back of D1, so it was not kept. The flow now swaps the LVT buffers of
drive 2 and 3 in the tree for their SLVT twins after detailed routing (123
cells). A twin has the same outline and pins, so the routes and the global
route stay as they are, and the flow's final report reads the same setup
and hold slack as before.

Sign-off
--------

The whole run with both modes on the 03:07 layout, 03:07 to 03:48 on eight
cores, gave SIGNOFF PASS and is recorded in ``signoff.csv``.

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   PASS  exceptions   3 of 3 items passed
   SIGNOFF PASS ilex_epu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - run 12
     - this run
   * - setup slack, slow corner
     - +24.4 ps
     - +12.8 ps (``key_data[42]`` to the key ingress)
   * - output setup slack, slow corner
     - +67.3 ps
     - +60.0 ps (``key_ready``)
   * - hold slack, fast corner
     - +8.4 ps
     - +8.1 ps (``ahb_hwdata[7]`` to the AHB slave)
   * - worst slew, slow corner
     - 309 ps
     - 298 ps (the scan enable pin that failed at 02:32)
   * - clock latency and skew, ``core_clk`` at SS
     - 255 ps, 31.5 ps
     - 271 ps, 29.9 ps
   * - port registers from the mean arrival
     - 15.7 ps
     - 13.6 ps
   * - static drop, VDD and VSS
     - 1.20%, 1.22%
     - 1.14%, 1.20%
   * - power
     - 171.3 mW
     - 171.0 mW
   * - routed wire
     - 0.810 m
     - 0.804 m
   * - exceptions, multicycle paths
     - 16, 0
     - 18, 3

Own checks
----------

``make checks`` (03:52) passes every check but one on this layout. The
routed netlist is equivalent to the RTL, the scan shift passes through all
16 chains, the SLVT share is 13.19% of the final netlist, and the clock
tree report reads 270.8 ps of insertion and 30.0 ps of skew for
``core_clk`` at SS.

The four-state check of the final netlist fails in all six runs.
``scan_out[8]`` turns unknown about 4 ns after the resets are released and
stays so. Chain 8 ends on ``g_lane[1].u_lane.mac_restart[1]``. The stitch
step takes it as a flop with a reset, because its data input reaches the
core reset through gates, and the reset does clear it, but after the
release it loads ``mac_first[2]`` in every cycle, and the check sees it
unknown from then on. Where the unknown value enters was not traced into
``mac_first``. In runs 11 and 12 the chains ended on other flops and the
check passed. Run 14 holds each ``scan_out`` low outside shift with an
AND gate and ``scan_en`` at the end of the chain.

Unchecked
---------

Paths into and out of the SRAMs, their power and the static drop rest on
the macros' typical view and are estimates.

