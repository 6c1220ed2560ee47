Ilex-EPU integration notes
==========================

Ilex-EPU is delivered as a flat hard macro, ``ilex_epu``, at two lanes. The
chip stacks 32 copies from north to south in its engine column. Each copy is
fed by its key cache on the west edge and exchanges ciphertexts and results
with its rotation controller on the east edge. The AHB-Lite port,
``fab_clk`` and the fabric scan chain are on the north edge, and
``core_clk``, the core reset and the other scan pins on the south edge.

Figures that depend on the layout are from run 16, the clean-checkout
sign-off run. Run 15 changed the layout: the scan chains are ordered
nearest-neighbour from the pin edge with a penalty for a hop between clock
gates, and the SRAMs are clocked one tree level above the leaves. Run 16
rebuilt that flow from a clean checkout and ran the whole sign-off and the
project's own checks on it. Sign-off gave SIGNOFF PASS with 28 checks passed
and the rest not applicable, and every own check passed. The final DEF,
netlist and scan order of run 16 are identical to those of run 15, and the
release run (run 18, release 1.0) built the same layout again and handed
off the views from it. Each figure names its run so that it can be updated
when the layout changes.

Hand-off views
--------------

``make handoff`` builds the views into ``build/handoff/`` from one routed
layout, the flow's own unless ``HANDOFF_LAYOUT`` names a folder with the
same files, and then checks them. A failed check fails the target. The views
that the chip takes must all come from one run of the target, and the
hand-off must name the layout that they came from.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``ilex_epu.gds``
     - the routed layout with the kit's cells merged. Each SRAM macro is
       drawn from its LEF: outline, pin shapes and pin labels
   * - ``ilex_epu.lef``
     - abstract with the 529 signal pins as placed (west 131 and east 262 on
       M4, north 102 and south 34 on M5), ``VDD`` and ``VSS`` on M9, and
       obstructions over the whole outline on M1 to M8
   * - ``ilex_epu.v``
     - final netlist with the 16 scan chains
   * - ``ilex_epu_SS.spef``, ``ilex_epu_TT.spef``, ``ilex_epu_FF.spef``
     - parasitics from one extraction by the place-and-route tool. The kit's
       extraction rules have a single corner, so the three files are
       identical
   * - ``ilex_epu_SS.lib``, ``ilex_epu_TT.lib``, ``ilex_epu_FF.lib``
     - timing models of the ``func`` mode, libraries ``ilex_epu_SS``,
       ``ilex_epu_TT`` and ``ilex_epu_FF``, cell ``ilex_epu``
   * - ``ilex_epu_func_SS.sdc`` to ``ilex_epu_shift_FF.sdc``
     - the block's own constraints, one file for each mode and corner
   * - ``scan_chains.txt``
     - chain, position and flop of every scan stage, as stitched
   * - ``model/``
     - ``arith.py``, ``epu_model.py`` and a ``README.rst`` on how to run them

``make handoff`` checks the views against each other and against the
layout:

- Pins. The LEF pins, the netlist ports and the GDS labels must agree in
  name, direction and layer, 529 of each.
- Timing. Each corner's model is timed against the flat netlist with the
  SPEF, with the port budgets referred to the clock pins. Without the input
  driver the two must agree within 1 ps on all 828 port checks of the
  corner.
- Constraints. Each hand-off SDC is timed against the implementation SDC of
  its mode in one session of its corner, and the worst slacks and every
  port slack must agree to 0.01 ps.

Each check also has a self-test on broken copies of the views. The Ilex-EPU
own checks (section Hand-off views) describe the checks and give their
figures.

On the layout of run 16 every check and self-test passes. The model and the
flat layout agree within 0.65 ps at every corner once both leave out the
same paths: the reset synchronizer's last stage, which the views are
written without, and the paths between the two asynchronous clocks, whose
maximum delays ignore the clock tree while the model's arcs include it.
The check prints the flat slack of the ports that those paths bind:

.. list-table:: Flat slack of the paths that the model leaves out, run 16 (ps)
   :header-rows: 1

   * - corner
     - ``ahb_hresetn`` setup, with them
     - without them, as the model
     - ``key_ready`` hold, with them
     - without them, as the model
   * - SS
     - 262.6
     - 301.1
     - 63.4
     - 68.1
   * - TT
     - 331.6
     - 363.0
     - 47.1
     - 49.2
   * - FF
     - 367.7
     - 392.3
     - as the model
     - as the model

The ``ahb_hresetn`` path is its copy into the core half's reset
synchronizer, which the block bounds by one fabric period. The ``key_ready``
path is the reset release, a two-cycle path that the model cannot carry.
Both are timed flat at sign-off. The top must declare the two clocks
asynchronous, as said below, and keep up to 5 ps more hold on ``key_ready`` at SS
and TT than the model gives. At FF, where hold is closed, the two agree.

Other known limits of the views:

- ``core_rst_n`` is not compared, because the block bounds it by a maximum
  delay that ignores the clock tree, while the model's arcs include the
  tree.
- The SPEF is the place-and-route tool's extraction, not sign-off's.
  Sign-off extracts its own with the same rules and another extractor. On
  run 14's layout the SS setup slack was 26.1 ps with the hand-off SPEF and
  31.1 ps with sign-off's, in the same timer. On the layout of run 16 the
  SDC check's sessions, which read the hand-off SPEF, gave worst slacks of
  +20.9 ps setup at SS and +5.7 ps hold at FF, where sign-off reports
  +28.9 ps and +6.7 ps.
- M8 is blocked in the LEF over the whole outline, although the block's own
  M8 straps leave gaps between them.
- The GDS and the LEF have not been through DRC or LVS, and no top-level
  placement of the abstract has been tried.

The macro in the column
-----------------------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - outline
     - 281.88 × 187.92 µm (52,971 µm²), 3:2
   * - core inside the outline
     - 3.24 µm from the west and east edges, 2.16 µm from the north and south
       edges
   * - orientation as built and checked
     - R0
   * - signal pins
     - M4 on the west and east edges, M5 on the north and south edges, each
       0.024 µm wide and 0.084 µm deep at the outline
   * - supply pins
     - ``VDD`` and ``VSS``, M9 straps
   * - signal layers inside
     - M1 to M7
   * - layers for power alone
     - M8 and M9, with no signal wire on either (run 16)

The sides and layers of the pins are fixed by the flow's pin constraints and
held by the floorplan check. Positions along an edge are chosen by the pin
placer in each layout run, so the top level must take them from the LEF of
the same run as the GDS. The table below was generated by
``scripts/pin_table.py`` from the final DEF of run 16
(``build/layout/final/ilex_epu.def`` of that run). Positions are pin centres
along the edge, in µm from the south-west corner of the outline (x on the
north and south edges, y on the west and east edges). The same script gives
the same table from the LEF that ``make handoff`` wrote from that layout.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - layer
     - count
     - from (µm)
     - to (µm)
   * - west
     - ``key_ready``
     - M4
     - 1
     - 83.340
     - 83.340
   * - west
     - ``key_data[127:0]``
     - M4
     - 128
     - 85.932
     - 101.484
   * - west
     - ``key_last``
     - M4
     - 1
     - 89.100
     - 89.100
   * - west
     - ``key_valid``
     - M4
     - 1
     - 89.388
     - 89.388
   * - north
     - ``ahb_hwdata[31:0]``
     - M5
     - 32
     - 4.332
     - 33.516
   * - north
     - ``ahb_htrans[1:0]``
     - M5
     - 2
     - 5.100
     - 29.388
   * - north
     - ``ahb_hprot[3:0]``
     - M5
     - 4
     - 5.196
     - 5.484
   * - north
     - ``ahb_hburst[2:0]``
     - M5
     - 3
     - 5.580
     - 5.772
   * - north
     - ``ahb_haddr[15:0]``
     - M5
     - 16
     - 8.940
     - 12.876
   * - north
     - ``scan_out[15]``
     - M5
     - 1
     - 10.860
     - 10.860
   * - north
     - ``ahb_hsize[2:0]``
     - M5
     - 3
     - 12.396
     - 13.740
   * - north
     - ``ahb_hresetn``
     - M5
     - 1
     - 17.580
     - 17.580
   * - north
     - ``fab_clk``
     - M5
     - 1
     - 23.724
     - 23.724
   * - north
     - ``scan_in[15]``
     - M5
     - 1
     - 27.852
     - 27.852
   * - north
     - ``irq``
     - M5
     - 1
     - 27.948
     - 27.948
   * - north
     - ``ahb_hwrite``
     - M5
     - 1
     - 28.044
     - 28.044
   * - north
     - ``ahb_hsel``
     - M5
     - 1
     - 29.484
     - 29.484
   * - north
     - ``ahb_hready``
     - M5
     - 1
     - 29.580
     - 29.580
   * - north
     - ``ahb_hrdata[31:0]``
     - M5
     - 32
     - 29.676
     - 33.900
   * - north
     - ``ahb_hresp``
     - M5
     - 1
     - 33.612
     - 33.612
   * - north
     - ``ahb_hreadyout``
     - M5
     - 1
     - 33.708
     - 33.708
   * - east
     - ``ct_tdata[127:0]``
     - M4
     - 128
     - 0.780
     - 187.116
   * - east
     - ``res_tdata[127:0]``
     - M4
     - 128
     - 55.308
     - 172.236
   * - east
     - ``res_tlast``
     - M4
     - 1
     - 76.428
     - 76.428
   * - east
     - ``res_tready``
     - M4
     - 1
     - 76.716
     - 76.716
   * - east
     - ``res_tvalid``
     - M4
     - 1
     - 77.676
     - 77.676
   * - east
     - ``ct_tready``
     - M4
     - 1
     - 85.452
     - 85.452
   * - east
     - ``ct_tlast``
     - M4
     - 1
     - 92.268
     - 92.268
   * - east
     - ``ct_tvalid``
     - M4
     - 1
     - 186.060
     - 186.060
   * - south
     - ``scan_in[14:0]``
     - M5
     - 15
     - 44.460
     - 273.708
   * - south
     - ``scan_mode``
     - M5
     - 1
     - 72.108
     - 72.108
   * - south
     - ``core_rst_n``
     - M5
     - 1
     - 72.204
     - 72.204
   * - south
     - ``scan_out[14:0]``
     - M5
     - 15
     - 77.388
     - 271.020
   * - south
     - ``core_clk``
     - M5
     - 1
     - 142.860
     - 142.860
   * - south
     - ``scan_en``
     - M5
     - 1
     - 272.652
     - 272.652

``core_clk`` is placed within 2 µm of the middle of the south edge. The AHB
pins, ``fab_clk`` and chain 15 stay above the west strip and the scratch
column, where the fabric logic is placed.

Keep-out and routing over the macro
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The LEF obstructs M1 to M8 over the whole outline. M9 holds only the
  supply pins, which are vertical like M9 itself. The gaps between them are
  1.6 µm from each ``VSS`` strap to the next ``VDD`` strap and 6.0 µm from
  each ``VDD`` strap to the next ``VSS`` strap.
- A signal that must cross the column from west to east goes round it,
  through the channels between copies, or on the layer above M9 (``Pad`` in
  the kit's technology LEF). Vertical top-level wires can run on M9 in the
  gaps. Inside the block, M8 carries horizontal supply straps with 6.0 µm
  gaps at their 10.8 µm pitch, but the LEF does not offer them.
- The margin between the outline and the block's rows (3.24 µm at the west
  and east, 2.16 µm at the north and south) holds only the wires that leave
  its pins. The block needs a placement halo of 2 µm round each copy, the same
  that the block leaves round its SRAMs. The top's router then reaches the
  pins straight on M4 and M5, the preferred directions at those edges.
- Stacked from north to south, the channel between two copies carries the
  102 north pins of one copy and the 34 south pins of the next. The block
  was built and checked in R0 only. MX keeps the key port on the west and
  the streams on the east, and would let two north edges, or two south
  edges, share a channel. No top-level layout has been tried in either
  orientation.

Supplies
--------

The block is fed at its M9 pins only. Every supply strap below them (M1 and
M2 rails, M5, M6, M7 and M8 straps, and the macros' M4 bars reached from M5)
is internal, and the floorplan notes (section Power grid) give the widths
and pitches. The M9 straps of run 16 are listed below, generated by
``scripts/pin_table.py`` from the same DEF.

.. list-table::
   :header-rows: 1

   * - net
     - layer
     - direction
     - straps
     - width (µm)
     - pitch (µm)
     - first centre (µm)
     - last centre (µm)
     - extent (µm)
   * - VDD
     - M9
     - vertical
     - 26
     - 1.6
     - 10.8
     - 8.440
     - 278.440
     - 2.151 to 185.769
   * - VSS
     - M9
     - vertical
     - 26
     - 1.6
     - 10.8
     - 5.240
     - 275.240
     - 2.151 to 185.769

The M9 straps stop 2.151 µm inside the north and south edges. Because the
LEF leaves M9 open, the top can connect either with M9 straps of its own
that run along the column over the block's straps, or from the layer above
with vias onto every strap. Neither has been tried.

.. list-table:: Power and static drop, run 16 (workload, typical corner, 0.70 V)
   :header-rows: 1

   * - figure
     - value
   * - power
     - 170.7 mW, estimate
   * - of which the 14 SRAM macros
     - 99.4 mW, estimate
   * - clock network
     - 12.6 mW
   * - registers
     - 28.3 mW
   * - other logic
     - 30.4 mW
   * - leakage, within the above
     - 2.0 mW
   * - mean supply current
     - 244 mA
   * - worst static drop, ``VDD``
     - 1.14% (7.98 mV), the twiddle table of lane 1
   * - worst static drop, ``VSS``
     - 1.26% (8.81 mV), an SRAM clock buffer at (236.79, 102.6) µm

Power is the mean over the steady back-to-back products of the workload run.
Sign-off puts 99.4 mW in the SRAMs, the 57.4 mW of their typical
view and the specification's 3 mW for each macro, so the total and the drop
are estimates. The activity comes from a simulation without cell delays,
which leaves out glitch power. For 32 copies the column draws about
5.5 W and 7.8 A at the typical corner under this workload.

Sign-off's drop analysis is static and takes an ideal supply on all 26 M9
straps of each net. The chip's drop must therefore be counted to all straps
of all copies, not to a few of them. The specification limits the static
drop to 3% per rail, and the drops of the levels add. If the chip keeps the
same 3% from its bumps to the cells, its grid may drop at most 1.86% (13.0 mV)
on ``VDD`` and 1.74% (12.2 mV) on ``VSS`` up to the M9 pins, at the current
above. The flow's own drop analysis at the slow corner with its default
activity read 6.9% and 7.1% on run 14's layout (the floorplan notes, section
Power grid), so the block's share depends on the activity that the chip
assumes.

Power in idle time
~~~~~~~~~~~~~~~~~~

The Ilex-EPU interface (section Idle) defines from the ports when the engine
is idle, and the Ilex-EPU specification (section Power) states what the
engine does then:

- No SRAM macro is selected while the engine is idle, except a factor table
  by a table command (a write to TABLE_CMD). A table write selects the
  addressed table's macro in every lane, and a table read selects lane 0's.
- Each lane's data clock is stopped, except at the first two ``core_clk``
  edges after ``core_rst_n`` rises, which still belong to the reset.

The top can rely on the deselected macros as the specification states
them. The testbench's SRAM models check that rule at the macro pins in
every run, on the RTL and on the netlists, except while a table command is
in flight (Ilex-EPU verification, section Rules checked in every run). A lane's
stopped data clock is checked only where it shows at a macro pin: the
scratch's write data must hold in the four cycles after a forward transform
in which the lane's clock is stopped. Sign-off's mutant 95, which never
gates lane 1's data clock, is caught there. Power in idle time has not been
measured, and the figures above are the workload's mean.

Clocks and timing
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - pin
     - period in ``func``
     - period in ``shift``
   * - ``core_clk``
     - south edge, middle
     - 680 ps
     - 10 ns
   * - ``fab_clk``
     - north edge, west end
     - 1,250 ps
     - 10 ns

The clocks are asynchronous. The block's constraints take 20 ps of setup and
8 ps of hold uncertainty on both, and 5% derates on cells and wires.

.. list-table:: Clock insertion and skew, run 16 (ps)
   :header-rows: 1

   * - clock
     - corner
     - insertion
     - skew
     - port registers from the mean
   * - ``core_clk``
     - SS
     - 282.4
     - 24.8
     - 8.9
   * - ``core_clk``
     - TT
     - 208.2
     - 21.5
     - 7.5
   * - ``core_clk``
     - FF
     - 166.8
     - 20.3
     - 8.5
   * - ``fab_clk``
     - SS
     - 160.3
     - 16.7
     - 10.5
   * - ``fab_clk``
     - TT
     - 119.5
     - 15.4
     - 9.5
   * - ``fab_clk``
     - FF
     - 96.3
     - 14.2
     - 8.5

Insertion is the mean clock arrival at the registers, and the last column
the largest distance of a port register from that mean, both from sign-off's
clocks check. Skew is the greatest less the least arrival at the registers,
from the clock tree report of the Ilex-EPU own checks (section Clock tree).
The SRAM clock pins are fed one tree level above the nearest leaf, so the
macros are clocked one buffer delay ahead of the flops (the floorplan notes,
section SRAM clocks).

Timing models
~~~~~~~~~~~~~

- Each model is written from the ``func`` constraints with the tree built
  and without the input driver, so the input slew is an index of its
  tables. Its arcs refer to the block's clock pins and include the
  propagated tree, and it carries no clock latency. The inputs therefore
  need a large hold after the edge at the pin and a small or negative
  setup.
- The model's setup and hold checks include the 5% derates, but its
  clock-to-output arcs are nominal delays. The top must apply its own
  derate to them, as it does to its own cells.
- The block's port budgets count from the mean clock arrival at its port
  registers. The top's tree should therefore reach each copy's ``core_clk``
  pin earlier than the key cache's and the rotation controller's registers
  by about the insertion above, and ``fab_clk`` alike. The insertion falls
  from 282 ps at SS to 167 ps at FF. A tree balanced at one corner
  leaves the difference as skew at the other, so the interface must be
  timed at both.
- The two-cycle path of the reset release into ``key_ready``,
  ``ct_tready`` and ``res_tvalid`` is taken out of the model, because the
  model keeps no exception that ends at a port and would bind those outputs
  in one cycle. Sign-off's flat timing covers that path.
- The models hold the ``func`` mode only. ``scan_en``, ``scan_mode`` and the
  scan outputs are constant there and have no arcs. Scan shift must be
  timed flat at the top. No model has been written from the ``shift``
  constraints.
- ``ahb_hresetn`` also has setup and hold arcs against ``core_clk``, from
  its copy into the core, which the block bounds by one fabric period. The
  top must declare the two clocks asynchronous (``set_clock_groups
  -asynchronous``), or these arcs are timed as a synchronous crossing.
  ``core_rst_n`` has a setup arc against ``core_clk`` from the block's bound
  of one period on the reset's assertion. Its release passes the reset
  synchronizer and needs no more than that bound at the top.
- Timing by models leaves out the paths inside the block. For a flat check
  of the interface, read ``ilex_epu.v`` for each copy with the top's netlist
  and the SPEF once per copy (``read_spef -path`` with the copy's instance
  name). No such check has been run.

Constraints by mode
~~~~~~~~~~~~~~~~~~~

The six hand-off SDCs are the block's own constraints, for timing the block
alone from its netlist and SPEF as sign-off does. They are not the top's
constraints. Each was written by ``write_sdc`` in a session of its corner
with the routed tree, from the implementation SDC of its mode, and sources
no other file. The clocks are propagated, the inputs have the
``BUFx4_ASAP7_75t_L`` driver and the outputs 10 fF.

The port budgets count from the clock pin of the register nearest the mean
clock arrival, which each file names with ``-reference_pin``. That register
is chosen again at each corner, so each corner has a file of its own. Timed
at TT and FF, the SS file gave worst hold slacks 1.2 ps and 1.0 ps away from
the implementation SDC's on run 14's layout. The implementation SDCs in
``constraints/`` set the budgets through a procedure of the sign-off command
and need that command installed. The hand-off SDCs do not.

.. list-table:: Port budgets in ``func`` and the worst slack of run 16 (ps)
   :header-rows: 1

   * - ports
     - budget outside the block
     - setup slack, SS
     - hold slack, FF
   * - ``key_valid``, ``key_data``, ``key_last``
     - 440 of 680
     - +28.9
     - +14.7
   * - ``key_ready``
     - 440 of 680
     - +80.2
     - +59.0
   * - ``ct_tvalid``, ``ct_tdata``, ``ct_tlast``, ``res_tready``
     - 300 of 680
     - +40.0
     - +19.3
   * - ``ct_tready``, ``res_tvalid``, ``res_tdata``, ``res_tlast``
     - 340 of 680
     - +96.3
     - +47.2
   * - AHB-Lite inputs
     - 690 of 1,250
     - +336.7
     - +7.2
   * - ``ahb_hresetn``
     - 690 of 1,250
     - +226.7
     - +35.2
   * - AHB-Lite outputs and ``irq``
     - 690 of 1,250
     - +363.7
     - +62.6
   * - ``scan_in[14:0]``
     - 340 of 680
     - +63.4
     - +6.7
   * - ``scan_in[15]``
     - 625 of 1,250
     - +474.3
     - +11.1

The slacks are the worst of the paths from or to each group, taken from
sign-off's timing reports of run 16. The setup slack of ``ahb_hresetn`` is
that of its copy into the core half's synchronizer, which the block bounds
by one fabric period. Minimum delays are 0 on both sides, so an input must
not change before the mean clock arrival at the port registers. On the key
stream the block keeps 240 ps of the cycle in each direction, and the key
cache's SRAM read and bank mux have the other 440 ps. In ``shift`` each port
has 5 ns of the 10 ns period, and the worst setup slack of run 16 there is
+4.49 ns.

Clock crossings
~~~~~~~~~~~~~~~

Every crossing is inside the block, and each port belongs to one clock
(``core_rst_n`` is asynchronous). The sign-off configuration lists each
crossing with its reason, and sign-off's crossings check of run 16 found
216, all of them listed.

.. list-table::
   :header-rows: 1

   * - crossing
     - scheme
     - crossings
   * - register request (``u_cdc.fabric_request``), fabric to core
     - two-flop synchronizer
     - 1
   * - register acknowledge (``u_cdc.core_acknowledge``), core to fabric
     - two-flop synchronizer
     - 1
   * - request payload (``u_cdc.fabric_payload`` to ``u_cdc.core_capture``)
     - held, captured on the synchronized request
     - 109
   * - answer and read data (``u_cdc.core_answer`` to ``u_cdc.fabric_answer``)
     - held, captured on the synchronized acknowledge
     - 97
   * - core reset into the fabric half
     - two-flop synchronizer
     - 1
   * - ``ahb_hresetn`` into the core half
     - two-flop synchronizer
     - 1
   * - CTRL.RUN into the sequencer
     - two-flop synchronizer, level
     - 1
   * - STATUS bits into the interrupt
     - two-flop synchronizers, levels
     - 3
   * - ``core_rst_n`` into the core reset synchronizer
     - asynchronous assertion, release on ``core_clk``
     - 2

The block's constraints bound the paths between the clocks by one core period
(680 ps, or 625 ps on the 1.6 GHz grade) in both directions, and the path from
``ahb_hresetn`` into the core half's synchronizer by 1,250 ps, since that
input's AHB budget leaves it less than a core period. None has a clock latency
or a hold check. The core takes a held payload two core periods after its
request reaches the first synchronizer flop, so the bound leaves it one core
period of margin. Sign-off's crossings check reads their structure and its
timing checks hold them to these bounds. The handshake itself is exercised by
the testbench's register accesses and reset sweeps. The top has no crossing of
the block to constrain, apart from declaring the clocks asynchronous.

SRAM estimates
~~~~~~~~~~~~~~

The SRAM macros, ``fakeram_256x128`` and ``fakeram_256x64``, have a typical
view only, and the block's constraints derate their arcs by 10%, twice the
5% of the cells. These figures rest on that view and are estimates:

- every path into and out of an SRAM at SS and FF,
- the SRAM power and the static drop.

In run 16 the worst hold slack at an SRAM input is +9.1 ps
(``g_lane[0].u_lane.u_twiddle.u_macro/wd_in[16]``) at FF, and the worst
setup slack at an SRAM input is +70.6 ps
(``g_lane[1].u_lane.u_twiddle.u_macro/addr_in[4]``) at SS.

The arcs of the block's models end at the port registers and pass no SRAM.
The hand-off GDS draws each SRAM from its LEF only, and sign-off's DRC and
LVS took the macros as black boxes. The chip's memories must be merged
under the same names, with the pins of the LEF that the block was built
with. Their timing and power then replace the estimates, and the block must
be timed again with them.

Resets
------

- ``core_rst_n`` must also reset the key cache and the rotation controller
  of the same copy. The engine drops a product in flight when its core reset
  is asserted, and both streams must restart on a product boundary. A
  neighbour that kept running would shift every later product by the beats
  already sent, and no check inside the engine could tell.
- ``core_rst_n`` is asserted asynchronously and released through the
  block's reset synchronizer. ``key_ready``, ``ct_tready`` and ``res_tvalid``
  fall as soon as it is asserted.
- ``ahb_hresetn`` is the bus's HRESETn, released synchronously to
  ``fab_clk``. It must not pass another synchronizer on its way to the
  macro, because the first transfer after its release is taken.
- Either reset may be asserted alone. What each clears, the first access
  after each, and the minimum lengths are given in the Ilex-EPU interface
  (section Resets). Both clocks must run during either reset, and the chip's
  reset controller must meet the lengths in every mode.

Table loads
-----------

The twiddle and twist tables are SRAM contents. They are not initialized
by reset and keep their contents through both resets. After power-up the
host loads all 512 entries of each copy (256 twiddle and 256 twist) over
AHB-Lite, then sets CTRL.RUN, in the order of the Ilex-EPU interface
(section Tables). A table access while a product is in progress ends with
an ERROR response and changes nothing. A reload therefore clears RUN and
waits. In revision 1 (from release 1.3) the driver waits for
STATUS.STOPPED, after which every table command ends with OKAY until it
sets RUN again, whatever the streams offer. In revision 0 (releases 1.0 to
1.2) it waits for STATUS.IDLE and repeats a command that ends in ERROR,
since a ciphertext can still start a product while the RUN clear crosses.
In revision 0, and in revision 1 as release 1.3 delivered it, DONE is set
one ``core_clk`` edge after IDLE rises, so a driver that finds IDLE or
STOPPED set reads STATUS once more before it tests DONE. The driver reads
the revision from ID bits 7:4, and LANES from ID bits 3:0 in both
revisions. From the access times in the interface, a load takes about
10,000 ``fab_clk`` cycles (12.5 µs) per copy when the master adds no idle
cycles and writes only the staging registers that an entry uses. That
figure is derived and has not been measured.

Scan
----

.. list-table:: Chains of run 16
   :header-rows: 1

   * - chains
     - clock
     - pins
     - flops per chain
   * - 0 to 14
     - ``core_clk``
     - ``scan_in[14:0]``, ``scan_out[14:0]``, south edge
     - 1,091 or 1,092
   * - 15
     - ``fab_clk``
     - ``scan_in[15]``, ``scan_out[15]``, north edge
     - 400

The chains hold 16,769 flops. The reset synchronizer's two flops and
the first stages of eight synchronizers are on no chain.

- Shift: ``scan_en`` and ``scan_mode`` at 1, both clocks at 100 MHz or
  slower, both resets held released. In ``func`` both pins must be 0.
- ``scan_mode`` bypasses the core reset synchronizer. ``core_rst_n`` then
  reaches the core registers straight from the pin and can be driven as a
  test input.
- Capture (``scan_en`` at 0, ``scan_mode`` at 1) is not a mode of the
  constraints and has not been timed. Until it is, capture runs at the shift
  clock.
- The chains are stitched by location after the first global placement.
  The 15 core chains take vertical slabs of equal flop count from west to
  east, and chain 15 holds every ``fab_clk`` flop. Within each chain the
  flops are taken in nearest-neighbour order from the pin edge, and a hop
  to a flop behind another clock gate counts 10 µm more than its length
  (the floorplan notes, section Scan chains). Each chain ends on a flop
  with a synchronous reset.
- Each scan output passes an AND gate with ``scan_en`` at the end of its
  chain and is low in ``func`` whatever the last flop holds.
- Every scan flop has an inverted output only, and repair may add buffers
  and inverter pairs on the chain nets, so each chain's polarity must be
  taken from the final netlist.
- ``scan_chains.txt`` in the hand-off folder gives the order, one line per
  flop with the chain, the position counted from ``scan_in`` and the
  instance name. The project's scan check traced all 16 chains of run 16's
  final netlist and shifted a random stream through them.
- The SRAMs are on no chain and have no test of their own. Their enables
  are not blocked in test. Shift and capture can therefore write into them,
  and the tables must be loaded again after any scan test.

Key stream and precomputation
-----------------------------

The key cache sends each product's key as 4,096 beats of two key words, in
the bin order in which the forward transform leaves the digit spectra in the
banks. The Ilex-EPU interface (section Key) gives the order of beats and
words, and the Ilex-EPU specification (section Key precomputation) the
words themselves. ``epu_model.py`` in the hand-off's ``model/`` folder
computes them (``split_key``, ``key_spectrum``, ``key_words`` and
``key_beats``), and the loader must reproduce its bits. A key word that is
rounded or ordered any other way gives a wrong result and no error at the
ports.

A key is 64 KiB per product. At the sustained 12,724 cycles per product of
the workload run, that is 7.6 GB/s per copy on average and 23.5 GB/s
while the multiplications run, when ``key_ready`` is high in every cycle.
The column of 32 copies needs 242 GB/s on average. A ciphertext and a
result are 16 KiB each.

Arithmetic error
----------------

The fixed formats of the specification (2×32-bit spectra for 64-bit keys)
bound the result's error at about 2^61 for random keys, as the Ilex-EPU
specification derives and measures (section Arithmetic). The high half's
rounding is multiplied by 2^32 in the recombination and dominates. For
structured keys, such as a monomial times a monomial, the specification bounds
each half's error only at 2^32.5, which the high half turns into 2^64.5, so one
coefficient can be anywhere modulo 2^64.

For the accelerator this means that an external product is off by up to
about an eighth of the 64-bit torus. A blind rotation adds the error of one
external product for each LWE coefficient, so results in these formats
cannot carry a bootstrapping that must decrypt correctly. The engine's
results match the model bit for bit in the testbench. As it stands, the
engine serves the chip's integration, throughput and power work. Results
that bootstrapping can use need wider spectrum words, which is a change of
the specification and not of the integration.

The 1.6 GHz grade
-----------------

The grade is release 1.0's RTL, ports, outline, supplies and pins with the
core clock at 625 ps, so it takes 1.0's place at the top without a new
abstract or a new route to its pins: every pin has 1.0's layer, shape and
position, and the pin tables above hold for both grades. ``make handoff
GRADE=1600`` builds its views into ``build/grade_1600/handoff/`` and checks
them as it does 1.0's. The grade's views must not be mixed with 1.0's,
since its timing models, SPEF and GDS are its own. The functional
constraints take the period from ``CORE_PERIOD_PS`` (625 in the grade's
hand-off SDCs), and with it the bounds that are one core period
(``core_rst_n`` and the core-to-fabric crossing) and the half period of the
scan pins. The port budgets in picoseconds are the same. Everything in the
sections above holds for the grade but the figures below, which are from
run 30, the grade's clean-checkout sign-off run (commit ``ca926d1``),
beside 1.0's from run 16.

Two comparisons with release 1.0 hold the footprint. Sign-off's frozen check
(the ``[frozen]`` table of ``signoff/ilex_epu_1600.toml``) compares the
grade's final DEF with 1.0's, so ``make signoff GRADE=1600`` builds 1.0's
layout first. It judges the 529 signal pins by layer, shape and position, and
the die and core outline. It does not read the supply pins: a copy of run
26's DEF with one ``VDD`` strap moved by 0.096 um passed it. The supplies are
therefore held by ``handoff-check-footprint`` in ``make handoff GRADE=1600``,
which compares the grade's LEF with 1.0's hand-off LEF pin by pin and
rectangle by rectangle, with the size and the obstructions (the Ilex-EPU own
checks, section Hand-off views). In run 30 both passed. Release 1.1's grade
(run 25, commit ``f7e33f3``) had 503 of its 531 pins elsewhere along their
edges and fails both; it is superseded and must not be used at a top built
for 1.0's pins.

.. list-table:: Clocks, power and drop of both grades
   :header-rows: 1

   * - figure
     - release 1.0 (run 16)
     - 1.6 GHz grade (run 30)
   * - ``core_clk`` period
     - 680 ps
     - 625 ps
   * - ``core_clk`` insertion, SS / TT / FF
     - 282.4 / 208.2 / 166.8 ps
     - 229.1 / 176.6 / 148.5 ps
   * - ``core_clk`` skew at SS
     - 24.8 ps
     - 35.7 ps
   * - port registers from the mean, SS
     - 8.9 ps
     - 19.7 ps, the key stream registers ahead of it
   * - ``fab_clk`` insertion, SS / TT / FF
     - 160.3 / 119.5 / 96.3 ps
     - 103.7 / 78.1 / 64.0 ps
   * - power at the workload (TT, 0.70 V)
     - 170.7 mW
     - 183.0 mW
   * - of which the 14 SRAM macros
     - 99.4 mW, estimate
     - 104.2 mW, estimate
   * - clock network
     - 12.6 mW
     - 13.8 mW
   * - mean supply current
     - 244 mA
     - 261 mA
   * - worst static drop, ``VDD``
     - 1.14% (7.98 mV)
     - 1.22% (8.53 mV), a leaf buffer of lane 1's tree
   * - worst static drop, ``VSS``
     - 1.26% (8.81 mV)
     - 1.34% (9.40 mV), a leaf buffer of lane 0's tree

The grade's tree is built of SLVT buffers, so its insertion is 53 ps shorter
at SS; the top's tree must allow for the grade's own latency, which the
grade's Liberty views carry in their arcs. The grade clocks its key stream
registers up to 19.7 ps ahead of the mean at SS, 11.5 ps at FF, which its
Liberty arcs carry as well. For 32 copies the column draws about 5.9 W and
8.4 A at the typical corner under the workload, and with the chip's 3% the
grid may drop at most 1.78% on ``VDD`` and 1.66% on ``VSS`` up to the M9
pins.

.. list-table:: Worst port slacks by group, sign-off, ``func`` mode (ps)
   :header-rows: 1

   * - ports
     - 1.0 setup, SS
     - 1.0 hold
     - grade setup, SS
     - grade hold
   * - key stream inputs
     - +28.9
     - +14.7
     - +9.2
     - +2.6
   * - ``key_ready``
     - +80.2
     - +59.0
     - +58.8
     - +46.1
   * - ciphertext inputs and ``res_tready``
     - +40.0
     - +19.3
     - +29.3
     - +27.2
   * - ``ct_tready`` and result outputs
     - +96.3
     - +47.2
     - +52.5
     - +53.3
   * - AHB-Lite inputs
     - +226.7
     - +7.2
     - +315.7
     - +13.2
   * - AHB-Lite outputs and ``irq``
     - +363.7
     - +62.6
     - +370.4
     - +52.0
   * - scan inputs
     - +63.4
     - +6.7
     - +39.0
     - +14.6

Hold is the worst over SS, TT and FF, in every row at FF. The figures come
from sign-off's timing facts of run 30 and of run 18, which built run 16's
layout again, summed up by ``scripts/port_timing.py``. The grade's key stream
inputs keep the least on both sides: a key cache that closes its output
timing with less than the budget's full 440 ps leaves the grade more room.
The grade's output ports are driven by SLVT buffers. Its Liberty views give
``key_ready`` 20.8 ps of setup at SS against the budget, as the hand-off
timing check counts it from the reference register's early arrival (the
Ilex-EPU own checks, section Hand-off views), where sign-off gives 58.8 ps;
release 1.1's grade had 2.4 ps there.

Revision 1
----------

Release 1.4 gives each grade a revision 1: its released layout with ECO 1,
which adds STATUS.STOPPED and the revision in ID, and ECO 2, which sets
STATUS.DONE and counts PRODUCT_COUNT at the edge at which IDLE rises (the
Ilex-EPU interface, section Registers). A driver reads ID bits 7:4 for the
revision and bits 3:0 for LANES, and loads tables in the order of the
revision that it finds (section Table loads above). Revision 1 drops into the
same place at the top as revision 0 of the same grade: ``make handoff`` builds
its views into ``build/handoff_eco1/`` (``build/grade_1600/handoff_eco1/``)
beside the released ones, checks them as it checks those, and compares its
LEF with release 1.0's pin by pin, supplies, size and obstructions included.
In run 46 both grades' revision 1 LEFs equal 1.0's in all 531 pins.

The ECOs added 16 gates in free sites beside the registers that they read (5
for STOPPED in the core domain, 11 for ID in the fabric domain), moved one
buffer input of the STATUS logic onto the recombiner's done register's
buffer tree, removed, resized and moved no cell, left the clock tree and the
scan chains as they were, and routed 53 nets again. One gate input joins the
fabric reset's buffer tree. Revision 1's timing views, SPEF and GDS are its
own, so they must not be mixed with revision 0's, nor with those of release
1.3's revision 1 (ECO 1 alone, commit ``b36fcb4``), whose DONE lags IDLE as
revision 0's does.

.. list-table:: Revision 1 against revision 0 (runs 46 and 47 against runs 16 and 30)
   :header-rows: 1

   * - figure
     - 1.0, revision 0
     - 1.0, revision 1
     - grade, revision 0
     - grade, revision 1
   * - setup slack at SS
     - +28.9 ps
     - +29.1 ps
     - +9.2 ps
     - +10.2 ps
   * - hold slack at FF
     - +6.7 ps
     - +6.3 ps
     - +2.6 ps
     - +2.65 ps
   * - power at the workload, TT
     - 170.7 mW
     - 170.7 mW
     - 183.0 mW
     - 183.1 mW
   * - static IR drop, VDD / VSS
     - 1.14% / 1.26%
     - 1.14% / 1.26%
     - 1.22% / 1.34%
     - 1.22% / 1.34%
   * - cells
     - 89,339
     - 89,355
     - 87,667
     - 87,683

The key stream's slack moved although the ECOs changed no port path, because
the budgets count from the register nearest to the port registers' mean clock
arrival, and the new wires' coupling to clock nets moved it (runs 32 and 44).
Revision 0 was timed with 1,250 ps on every path from ``fab_clk`` to
``core_clk``; revision 1 is timed with the narrower bounds of section Clock
crossings.

Not checked
-----------

- No top-level layout has been made. The halo, the channel between copies,
  the connection of the supplies from above and the routing into the pins
  are untried.
- The hand-off GDS and LEF have not been through DRC or LVS, and no
  top-level placement of the abstract has been tried.
- The models leave out the paths between the two clocks and the reset
  release into the stream ports, as described under Hand-off views.
- The models hold ``func`` only. Shift at the top and capture in the block
  are untimed, and no flat check across a copy and the top has been run.
- The hand-off SPEF is not sign-off's, and ``core_rst_n`` is not compared
  between model and flat timing.
- SRAM timing, power and drop are estimates until the chip's memories
  replace the placeholders.
- The stopped data clocks of idle time are not checked, and no idle power
  has been measured.
- The grade's views come from the same flow; nothing above was tried with
  them at a top either, and no top mixing both grades was considered.
- Revision 1's views were checked as revision 0's were, and likewise not
  tried at a top.
