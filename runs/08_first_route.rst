First routed layout and sign-off
================================

The 19:36 netlist was taken through detailed routing and the final report
at 21:24, and a whole sign-off run read a routed layout of the same netlist
and flow, finished at 21:15.

.. list-table::
   :header-rows: 1

   * - figure
     - flow
     - sign-off
   * - setup slack, slow corner
     - +8.3 ps
     - +13.6 ps
   * - hold slack, fast corner
     - +8.8 ps
     - -2.9 ps
   * - router violations
     - 0
     - 0
   * - global-route overflow
     - 9 (M2 1, M4 4, M6 4)
     -
   * - static drop, VDD
     - 7.06% (slow corner, default activity)
     - 1.31% (typical corner, workload)
   * - power
     -
     - 173 mW
   * - hold buffers
     - 5,164 after the tree, 1,386 after global route
     -

Sign-off failed on five checks.

.. code-block:: text

   fail unlisted/func: 472 crossings with no [[crossing]] entry: core_rst_n (asynchronous) to u_sequencer.result_state[1]
   fail slew/func/SS: 16 pins over; worst g_lane[0].u_lane.u_scratch.read_pending$_DFF_P_/CLK 0.4545 ns (at most 0.32)
   fail capacitance/func/SS: 1 pins over; worst clkbuf_leaf_138_core_clk/Y 107.6 fF (at most 92.16)
   fail port_buffers: 2 ports meet logic with no buffer or pad between: ct_tvalid, res_tvalid
   fail pulse_width/func/SS: -0.087234 ns, g_lane[0].u_lane.u_scratch.read_pending$_DFF_P_/CLK
   fail hold/func/FF: -0.002919 ns, g_lane[0].u_lane.write_data[117]$_DFF_P_/QN to g_lane[0].u_lane.u_scratch.u_macro/wd_in[117]
   fail slew/func/TT: 300.88 ps (at most 60), g_lane[0].u_lane.u_scratch.read_pending$_DFF_P_/CLK; 37 of 16390 pins over

Causes
------

- The SRAM clock pins were hung on the leaf net whose first flop lay
  nearest. One leaf then carried four macro clock pins of 25 fF each and
  three flops, 107.6 fF on a BUFx3. Its flops saw 0.45 ns of slew at the
  slow corner and 0.30 ns at the typical one, and the same slew cost the
  pulse width.
- Of the other 12 slew misses, all are scan enable pins of lane 0 at up to
  327 ps. The functional constraints hold ``scan_en`` at 0, and repair
  passes over a net that case analysis holds constant. With the case
  analysis lifted, the timer of the flow read 23 such pins at up to 359 ps.
- Timing repair merged the port buffers of ``ct_tvalid`` and ``res_tvalid``
  into the gates behind them.
- The flow repaired hold to 10 ps with global-route parasitics. After
  detailed routing and extraction the path into the write data of the
  scratch macro lost 12.9 ps at the fast corner.
- The crossings came from the reset bypass (run 03), and the unread inputs
  of the structure check were then allowed in the configuration.

Each fix is in run 09.

Unchecked
---------

The layout that sign-off read is not the one of the flow figures, though
both come from one netlist and one flow.
