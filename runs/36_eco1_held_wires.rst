ECO 1 routes only the nets that it touches
=========================================

Run 33 left the grade's ECO level open: the router moved one net that the change does not touch,
``u_ahb_slave._0056_``, so 52 nets were routed again against the plan's 51, and in both grades new wires had moved
the port budgets (the grade's hold at ``key_valid`` from +2.562 to +2.520 ps). This run changed how
``flow/eco1.tcl`` routes, in the working tree of ``7fd45be`` on layouts built from it, and judged each variant
with ``signoff run ... --only slack`` (4 threads) and by comparing the final DEF's nets with the released one.
The script as committed in ``7dafdb6`` is variant d.

Held wires
----------

The router rips up and moves any net that stands in the way of the ones that it routes. While it runs, every
routed signal net that the change does not touch is now a special net: its wire is detached and each of the
wire's shapes becomes a fixed special shape of the net, which the router treats as an obstruction. The touched
nets are routed by the global and the detailed router, and then the special shapes go and the same wires are
attached again. On 1.0 and on the grade, 101,335 and 99,608 nets were held (1.85 and 1.87 million shapes), and the final DEF differs
from the released one in the 16 new nets and the wiring of 35 others, 51 in all, as the plan counts; on the grade's layout of variant a, sign-off's
``frozen`` check passed (5 of 5) and so did its five goals on the frozen figures, ``nets_rerouted`` at 51 among
them; the two goals that need the bench and the layout's area had no figure in that ``--only`` run.

Clock clearance
---------------

Holding the wires alone made the grade's hold at ``key_valid`` worse. Sign-off counts the port budgets from the
mean clock arrival at the registers, and the capture register of ``key_valid`` hangs below
``clknet_3_0__f_core_clk``, whose M7 trunk runs north at x = 44.5 um through the region between the STOPPED
gates and the crossing. New wires of ``eco_stop_dec_y`` and ``_1484_`` ran 19 um on M7 two tracks from that
trunk on either side. Each variant below adds blockages around the clock wires while the router runs and removes
them afterwards.

.. list-table:: The grade (setup at SS ends at ``key_data[93]``, hold at FF at ``key_valid``)
   :header-rows: 1

   * - variant
     - setup
     - hold
     - change of ``clknet_3_0__f_core_clk`` at FF
   * - released (run 35)
     - +9.205 ps
     - +2.562 ps
     - 
   * - run 33's script (router free, 52 nets)
     - +10.859 ps
     - +2.520 ps
     - 
   * - a: wires held
     - +12.293 ps
     - +1.130 ps
     - +1.3 fF
   * - b: a, and one track on each side of clock wires blocked on their layer, M3 up
     - +10.847 ps
     - +2.379 ps
     - +0.2 fF
   * - c: a, and three tracks
     - +9.053 ps
     - +2.512 ps
     - +0.4 fF
   * - d: c, and each clock wire from M5 up blocked on the layers next to it
     - +10.208 ps
     - +2.651 ps
     - under 0.1 fF, as on every clock net

The capacitances are the totals of the nets in sign-off's FF parasitics, compared with those of run 35. In c the
remaining change came from new M6 wires crossing the M7 trunk; d makes new wires cross the trunks two layers away
and leaves no clock net with a change of 0.1 fF or more. M1 and M2 are never blocked, and the leaves' layers are
not blocked across, because the clock pins stand beside the pins of the registers that the change reads. Variant
d keeps both of the grade's released margins (+9.2 ps setup and +2.6 ps hold).

On 1.0's layout, variant d gives setup +28.215 ps at ``key_data[45]`` (released +28.896 ps, run 33's script
+26.759 ps) and hold +6.309 ps at ``scan_in[4]`` (released +6.714 ps, run 33's +6.607 ps). No clock net changed
by 0.1 fF there either. The mean core clock arrival at FF, read with sign-off's SDC helper
(``mean_clock_arrival``) on the same parasitics, moved from 166.844 to 166.831 ps, and the register whose
arrival the budgets take changed from ``g_lane[0].u_lane.u_lead.g_split_out.out_im0_q[17]`` (154.9 ps on the
hold path) to ``u_core_regs.answer_data[29]`` (154.5 ps): that 0.4 ps moves every port budget of 1.0. The plan
sets no slack target for 1.0's ECO, and its margins stay above 28 and 6 ps.

Check after routing
-------------------

The router's own count takes in the held wires that cross the clearance blockages (228,340 on 1.0), which are
not faults of the layout, so its report is now ``6_eco_route_drc.rpt``. Once the blockages are gone and the
wires are back, the script checks the whole layout against the technology's rules into ``6_eco_drc.rpt`` and
stops on any violation. Both grades: no violation. On a bad input, a copy of the script that checks before the
blockages are removed, the stage stopped as it must:

.. code-block:: text

   [ERROR FLW-0981] ECO: 240229 violations after routing, in .../eco1bad/6_eco_drc.rpt

Time and repeatability
----------------------

With the clearance the ECO stage takes 2 min 5 s on the grade and 3 min 18 s on 1.0 (41 s without), since the
router spends its later rounds on one violation between a new wire and a blockage, which goes with the blockage.
Run twice, side by side, each grade gave the same final DEF byte for byte.

Frozen supply pins, tried again
-------------------------------

The row of ``signoff/pending`` for supply pins that sign-off's frozen check does not read was tried again under
sign-off 1.6d: a copy of the grade's final DEF with the first M9 shape of the ``VDD`` pin moved by 0.096 um in x,
judged with ``-D layout=`` and ``--only frozen``, passed (2 of 2 items). The row stands, and the hand-off
footprint check stands in.
