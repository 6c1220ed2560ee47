The derivative laid out again with ECO 2 and the narrower bound
===============================================================

The three-lane derivative is built from revision 1's RTL, which now includes ECO 2's change, and from the
current constraints, so it was synthesized and laid out again with the flow of run 41 unchanged (working tree of
``4c69f8e``, 4 threads).

Synthesis
---------

.. code-block:: text

   Note: [FLOW-040] 106846 cells, 21438 of them registers, area 38367.9; the clock of 680 ps is missed by 33 ps,
         by an estimate of the layout
   Note: [FLOW-046] the latest path runs from ahb_hresetn to u_cdc/u_acknowledge_sync/meta$_SDFF_PP0_/D
   SLVT share 9.0% of 106846 cells

The netlist has one register fewer than run 41's (``product_done_q``) and 207 more cells. The miss that the
synthesis tool estimates lies on the four reset paths from ``ahb_hresetn`` into the fabric synchronizers, which it
times against the one-core-period bound between the clocks (the tools' notes); the router and sign-off time them
against fab_clk. Two trials that changed the port's exception in synthesis alone (its target given as the four
flops, or as fab_clk) gave 38 and 94 ps of miss, so the constraints stay as written.

Layout
------

.. list-table::
   :header-rows: 1

   * - figure
     - run 41
     - this run
   * - gcell edges over the adjusted capacity at the end of global routing
     - 12, one track each
     - 78, one track each, all with free tracks
   * - router violations
     - 0
     - 0
   * - flow's final setup / hold
     - +13.9 / +10.1 ps
     - -1.87 ps (``key_ready``) / +8.9 ps
   * - sign-off slack (``--only slack,electrical``)
     - +13.9 / +10.1 ps
     - +27.6 / +8.6 ps, 42 of 42 items, electrical 13 of 13
   * - sign-off clocks (``--only clocks``)
     - skew 50.2 ps, mean arrival 291 ps
     - 16 of 16 items; skew 42.6 ps, mean arrival 283.6 ps, port registers within 22.0 ps of the mean
   * - die
     - 317.52 x 211.68 um
     - the same
   * - utilization
     - 65.6%
     - 65.5%

Most of the over-capacity edges lie where lane 0 and lane 2 meet the bank array, at x 200 to 222 um and y 110 to
130 um, by the east edge of the first digit banks, and 16 at x 270 um by the result corridor. The congestion map
has run 41's pattern with a hotter corridor. This run did not try to clear them.

The flow's own final report takes the port budgets from a reference register that was chosen before the routed
parasitics were read (``g_lane[0].u_lane.word_q[37]``, clocked 257.7 ps after the root), while sign-off chooses it
after reading them (``g_lane[2].u_lane.low_q[61]``). From the flow's reference ``key_ready`` misses by 1.87 ps;
from sign-off's every port budget is met. signoff/pending lists the flow's figure under ``flow_setup_3lane``.

The clocks check alone took 34 minutes.
