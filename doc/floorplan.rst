Ilex-EPU floorplan
==================

The block is a 3:2 rectangle with its 14 SRAM macros in seven columns. Lane 0
and its banks take the north half and lane 1 the south half, mirrored about
the centre line, and every macro stands flush with the north or south core
edge. Each lane's logic sits in the lane zone between its twiddle table and
its first digit bank. A corridor of standard cells runs between the two
rows of macros, and narrow strips along the west and east edges hold the
port registers. The floorplan script finds every macro by its instance path,
places it by the column widths below and derives all positions from the
core size.

Outline
-------

The outline is sized for 63% utilization: standard cells, taps and macros
over the core area. The figures come from the first synthesis of the full
RTL at two lanes (77,285 cells, 17,360 of them registers).

.. list-table::
   :header-rows: 1

   * - item
     - area (µm²)
     - source
   * - standard cells
     - 12,261
     - synthesized netlist
   * - scan flops
     - 1,265
     - 17,350 flops, 0.073 µm² more each as SDFH
   * - taps and end caps
     - 264
     - 9,066 cells of 0.029 µm²
   * - macros
     - 18,258
     - twelve of 16.72 × 84.0 µm and two of 16.72 × 42.0 µm
   * - total
     - 32,048
     -

At 63% the core needs 50,870 µm², which at 3:2 is 276.2 × 184.1 µm. The floorplan keeps
the plan's grid-aligned core of 275.4 × 183.6 µm (5,100 sites by 680 rows),
which puts the same cells at 63.4%. The die adds 3.24 µm at the west and
east edges and 2.16 µm at the north and south edges, so it is 281.88 ×
187.92 µm, again exactly 3:2. The north and south margins are wider than
the pins need, because the router uses them as a bypass round the ends of
the macro rows, where M2 to M4 are free. The outline is recomputed the
same way once the RTL is frozen.

Two rows of 84 µm macros leave a corridor of 15.6 µm between them.

Columns
-------

Positions are from the core's west edge.

.. list-table::
   :header-rows: 1

   * - column
     - from (µm)
     - width (µm)
     - contents
   * - west strip
     - 0
     - 14.00
     - key port registers and ingress, AHB slave, crossing and core registers
   * - scratch S0, S1
     - 14.00
     - 16.72
     - pins east
   * - scratch channel
     - 30.72
     - 14.00
     - scratch and twist read registers
   * - twist T0, T1
     - 44.72
     - 16.72
     - pins west, back to back with the twiddle table
   * - twiddle W0, W1
     - 61.44
     - 16.72
     - 42 µm tall, pins east toward the lane
   * - lane zone
     - 78.16
     - 88.36
     - lane 0 north, lane 1 south
   * - digit D0, D1
     - 166.52
     - 16.72
     - pins east
   * - digit channel
     - 183.24
     - 14.00
     - bank port multiplexers, read registers, merged lane read data
   * - digit D2, D3
     - 197.24
     - 16.72
     - pins west, back to back with the first result bank
   * - result R0, R1
     - 213.96
     - 16.72
     - pins east
   * - result channel
     - 230.68
     - 14.00
     - bank port multiplexers, read registers, the merge of each lane's two
       result banks, recombiner read multiplexers
   * - result R2, R3
     - 244.68
     - 16.72
     - pins west
   * - east strip
     - 261.40
     - 14.00
     - ciphertext and result port registers

The pin channels are 14 µm wide, so that their rows stay 10 µm wide inside
the row halos and still take taps at both ends. The decomposer and
recombiner settle in the east strip and the east corridor, next to the
channels that they write and read.

Macros
------

.. list-table::
   :header-rows: 1

   * - instance path
     - macro
     - column
     - orientation
   * - ``g_lane[0].u_lane.u_scratch.u_macro``
     - S0
     - scratch, north
     - R180
   * - ``g_lane[0].u_lane.u_twist.u_macro``
     - T0
     - twist, north
     - MX
   * - ``g_lane[0].u_lane.u_twiddle.u_macro``
     - W0
     - twiddle, north
     - R180
   * - ``u_bank_array.g_bank[0].u_sram.u_macro``
     - D0
     - digit, north
     - R180
   * - ``u_bank_array.g_bank[2].u_sram.u_macro``
     - D2
     - digit, north
     - MX
   * - ``u_bank_array.g_bank[4].u_sram.u_macro``
     - R0
     - result, north
     - R180
   * - ``u_bank_array.g_bank[6].u_sram.u_macro``
     - R2
     - result, north
     - MX
   * - ``g_lane[1].u_lane.u_scratch.u_macro``
     - S1
     - scratch, south
     - MY
   * - ``g_lane[1].u_lane.u_twist.u_macro``
     - T1
     - twist, south
     - R0
   * - ``g_lane[1].u_lane.u_twiddle.u_macro``
     - W1
     - twiddle, south
     - MY
   * - ``u_bank_array.g_bank[1].u_sram.u_macro``
     - D1
     - digit, south
     - MY
   * - ``u_bank_array.g_bank[3].u_sram.u_macro``
     - D3
     - digit, south
     - R0
   * - ``u_bank_array.g_bank[5].u_sram.u_macro``
     - R1
     - result, south
     - MY
   * - ``u_bank_array.g_bank[7].u_sram.u_macro``
     - R3
     - result, south
     - R0

The macros' pins are all on the west edge of the LEF view, on M4, so R0
faces the pins west and MY east. The north row is the mirror of the south
row, which adds a flip in y (MX and R180). Every macro is fixed before
placement, and the script stops if a path is missing or has another master.

Keep-outs and regions
---------------------

- Rows stop 2 µm from the sides of each macro and 1.08 µm from its top and
  bottom, which keeps cells off the pin edges.
- Each macro's read register, read clock gate and, for the banks, the port
  multiplexers two gates deep behind its inputs are held in the channel
  that its pins face. The bank read multiplexers up to three gates deep
  join the channel of their source. Where they merge a result bank with a
  digit bank they join the digit channel, which is nearer the lane. Without
  this the read registers followed their far readers, every bank's read bus
  crossed the digit column, and global routing overflowed by 27,628.
- Each lane merges its two result banks on a net of its own, so that this
  merge stays in the result channel and one read word crosses the digit and
  result columns instead of two.
- The gates behind the scratch and twist read registers belong to the lane
  and stay in it. Held in the scratch channel, the first gates of the
  twiddle multiplier sent their partial products back over the twist and
  twiddle tables, several nets for each read bit.
- Each lane is held in its half of the lane zone. Without it the placer
  spread both lanes over the whole core. The rows below the twiddle tables
  stay outside the zone, because lane cells there drew the scratch traffic
  into the lowest part of the twist column.
- The MAC combiner and the sequencer are held in the corridor between the
  first digit bank and the last result bank, next to the result channels
  that the combiner writes.
- The regions also keep other cells out. They are removed before the clock
  tree, so that clock buffers and the hold buffers of the macro inputs can
  be placed in the channels.

M6 over the macros
------------------

Over a macro M1 to M4 are blocked, M5 and M7 run vertically and M8 and M9
carry power, so M6 is the only horizontal layer. M6 has 1,312 tracks over an
84 µm macro at its 0.064 µm pitch. The M6 straps take about 12 tracks at
every 10.8 µm, which leaves 1,217 tracks, and at most half of them (608) may
carry buses across. The twiddle tables are 42 µm tall and leave 304, but no
bus has to cross them, because the rows below them are open.

The estimate counts the ports of the units on both sides of each column.
The measured count is the number of nets of the globally routed design
with pins on both sides of the column, both in the north half, repair and
hold buffers included (``scripts/column_crossings.tcl`` on the DEF of
global route). The twist and twiddle tables stand back to back and are
counted as one column, and so are D2 and R0. Some of these nets run round
the macros through the corridor instead.

.. list-table::
   :header-rows: 1

   * - column (north)
     - buses that cross it
     - estimate
     - measured, run 11
     - measured, run 14
   * - S0
     - key words to lane 0, table writes to lane 0's tables
     - 187
     - 153
     - 131
   * - T0 and W0
     - key words, table writes, scratch write and read data, twist read data
     - 549
     - 656
     - 475
   * - D0
     - lane 0's bank port (write and read data, address, select)
     - 269
     - 610
     - 539
   * - D2 and R0
     - lane 0's bank port, decomposer writes to D0 and D2
     - 407
     - 535
     - 470
   * - R2
     - decomposer writes, recombiner reads of R0 and R2
     - 276
     - 106
     - 139

In run 11 the twist and first digit columns were over their budget of 608.
The first gates of the twiddle multiplier stood in the scratch channel, so
their partial products crossed the twist and twiddle tables,
and both result banks' read words crossed the second digit bank. With the
bank read multiplexers alone in the channels and the result banks merged
in the result channel (runs 12 to 14), every column is within its budget.

The global router's reserve on M6 is cut from the flow's 25% to 20%. M6
carries straight wires over the macros, which neither end nor change layer
there. The placer aims at 90% of the routing capacity instead of all of
it, because the clock tree, the hold buffers and timing repair add about
12% to the cell count and 7% to the cell area after placement, mostly in
the channels and the lane zone where the routes are tightest.

Pins
----

.. list-table::
   :header-rows: 1

   * - edge
     - ports
   * - west
     - ``key_valid``, ``key_ready``, ``key_data[127:0]``, ``key_last``
   * - east
     - ``ct_*`` and ``res_*``
   * - north
     - ``ahb_*``, ``ahb_hresetn``, ``irq``, ``fab_clk``, ``scan_in[15]``, ``scan_out[15]``, above the west strip and the scratch column
   * - south
     - ``core_clk`` within 2 µm of the middle of the edge, ``core_rst_n``, ``scan_en``, ``scan_mode``, ``scan_in[14:0]``, ``scan_out[14:0]``

Signal pins are on M4 at the west and east edges and on M5 at the north and
south edges. The fabric logic stays out of the lane zone, so its pins sit
above the west strip, where it is placed.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - width (µm)
     - pitch (µm)
     - role
   * - M1, M2
     - horizontal
     - 0.018
     - 0.54
     - rails on every row
   * - M5
     - vertical
     - 0.12
     - 5.4
     - straps over the whole core, and the macros' M4 supply bars below
   * - M6
     - horizontal
     - 0.288
     - 10.8
     - straps over the whole core
   * - M7
     - vertical
     - 0.544
     - 10.8
     - joins M6 to M8, which run the same way
   * - M8
     - horizontal
     - 1.6
     - 10.8
     - straps
   * - M9
     - vertical
     - 1.6
     - 10.8
     - straps, which are the block's supply pins

The M6 to M7 and M8 to M9 vias are given explicit cut pitches (0.078 and
0.114 µm) to keep the cut spacing rules of the kit. The M6 and M8 straps
start about half a pitch in from the core edge, so that the edge rows are
as near a strap as any other.

The strap pitches are checked against the static drop budget of the
specification, 3% per rail at the typical corner with the workload's
activity and 3 mW for each SRAM. The block is fed at its M9 pins, as the
requirements place the supply pins on M9. Sign-off reads a worst drop of
1.14% (8.0 mV) on VDD and 1.20% (8.4 mV) on VSS with these straps in run 14,
which leaves more than half of the budget, so the pitches stay. The SRAM power is an estimate, because the
macros have a typical view only.

The flow's own analysis in its final report, at the slow corner with its
default activity, reads 6.9% on VDD and 7.1% on VSS in run 14 (6.4% to 7.2%
on VDD in earlier runs). With M7 at 21.6 µm and the M6 and M8 straps
starting at the edge it read 16.3% and 4.5% on average, the worst
in the top rows of the lane zone.

SRAM clocks
-----------

The tree builder would give the macros a tree of their own, which reaches
them far earlier than the flops. Their clock pins are taken off the clock
net before the tree is built. Afterwards each macro gets a BUFx4f beside
its clock pin, fed from the net one level above the nearest leaf buffer of
the ungated tree, so the macro is clocked one buffer delay ahead of the
flops and loads no leaf net. The macros need 50 ps of hold at every input
against about 25 ps of clock-to-output from the flops that write them, so
at leaf depth each input needed hold buffers (1,444 in run 14, 19% of all
hold buffers). One level up they fell to 349 in run 15, and the read paths
gain the same time. An earlier flow hung the pins on leaf nets directly.
One leaf then carried four macro clock pins, and its flops saw 0.45 ns of
clock slew.

Scan chains
-----------

After the floorplan every DFFHQN flop is replaced by the SDFH flop of the
same size and Vt, with its scan enable on ``scan_en``. Synthesis ties the
test enable of the clock gates that it infers low, so every clock gate's
test enable is moved to ``scan_en`` at the same step. The first stage of
every two-flop synchronizer (register ``meta``) and the two flops of the
core reset synchronizer stay plain flops and are on no chain. After the
first global placement the flops are stitched into 16 chains by location:

- The 15 core chains take vertical slabs of equal flop count, from west to
  east, with their pins on the south edge.
- The fabric chain holds every ``fab_clk`` flop and has its pins on the
  north edge.

Within a chain the flops are taken in nearest-neighbour order from the pin
edge. A hop to a flop behind another clock gate counts 10 µm on top of its
length, because the tree's skew between gated branches is what makes a
shift path miss hold. In run 14, stitched in bands by location, a hop
between two gates needed 0.89 hold buffers on average, a hop between two
leaves of one gate 0.36, and a hop on one leaf 0.06. The new order cut the
hops between gates from 4,148 to 1,248, shortened the chains from 68 mm to
57 mm (flop to flop in the final placement), and cut the shift-path hold
buffers from 5,392 to 2,934 (run 15, ``scripts/hold_buffers.py`` on the
netlist after global routing).

Each scan output passes an AND gate with ``scan_en`` at the end of its
chain, so that it stays low in functional mode whatever the last flop
loads. In run 13, without the gate, chain 8 ended on a flop that the reset
clears and that then loads data, and ``scan_out[8]`` turned unknown a few
cycles after reset. Each chain also ends on a flop with a synchronous
reset, so that its last stage is known when reset is released. The reset
flop nearest the pin edge ends the chain. Synthesis merges the reset into the
next-state logic, so such a flop is found by tracing its data input back
through gates to the reset. A slab of the lane datapath can hold no reset
flop. It then trades its flop nearest the pin edge for the nearest spare
reset flop of another chain, so that the chains keep their lengths.

Every SDFH flop has only an inverted output, so the data inverts at every
stage. The flow writes each chain's order to ``scan_chains.txt`` among its
results. Repair can later put buffers and inverter pairs on the chain nets,
so the scan shift simulation reads the polarity from the final netlist.
Timing repair builds the buffer tree of ``scan_en``.

The 1.6 GHz grade
-----------------

The grade has the same floorplan as release 1.0: outline, columns, macros,
keep-outs, power grid, SRAM clocking and scan order. Its pins are 1.0's,
taken from ``flow/pins_1470.tcl`` before placement, which
``scripts/fixed_pins.py`` writes from 1.0's pin placement; sign-off's frozen
comparison and the hand-off footprint check hold the grade's pins, supplies
and outline to 1.0's. Only the settings of ``flow/grade_1600.mk`` differ:

- The key stream's 131 pins stand on M4 between y 83.3 and 101.5 µm of the
  west edge, at the west corridor. The first registers of the key stream
  (``in_data``, ``in_valid``, ``in_last``), the ``key_ready`` register and
  the west clock gate are held in the west strip beside them, from the core's
  west edge to the scratch column and 11 µm above and below the pins, until
  the clock tree step. Left free, they spread 12 to 69 µm along the west
  corridor, where the lanes' and the AHB traffic run (run 26).
- After the tree is built, the west clock gate's clock input is moved up the
  tree and the gate and the buffer behind it are sized, so that the key
  stream registers are clocked about 16 ps ahead of the mean at SS (about
  7 ps at FF) by the placement estimate (``flow/key_clock.tcl``). Their input
  paths need hold buffers at FF, which cost about twice their delay at SS,
  so the hold that the advance buys is worth more setup than it takes. The
  sign-off limit for registers on port paths is 31.25 ps from the mean; the
  routed tree moved them 4 to 5 ps further ahead than the estimate (runs 27
  and 28).
- The tree is built of SLVT buffers, which took the mean insertion at SS from
  259 ps to 221 ps on the same placement (run 20), and the output port
  buffers are the SLVT twins of 1.0's (run 23).
- The repairs keep 5 ps of setup in hand instead of 10 (run 28), and hold is
  repaired before routing with 5 ps in hand and after routing by the hold ECO
  with 6 ps (runs 21 and 29). After the ECO, port inputs that the hold buffers
  left under 10 ps of setup take SLVT twins of those buffers, which need no
  new routing (``flow/eco_setup.tcl``, run 29).

``doc/layout_1600.png`` shows its placement in the same colours as
``doc/layout.png``.

ECO 1
-----

ECO 1 keeps the floorplan, the pins, the grid and every placed cell of each
released layout. Its 16 gates take free sites where the fill stood, each first
placed at the centre of the pins that it joins and then legalized with every
other cell held. The five gates of STOPPED sit beside the sequencer's
registers (the idle and enable terms), the decomposer's east-edge registers,
the crossing's captured select and the STATUS answer register; the eleven of
the ID revision sit beside the AHB-Lite address and size registers in the
north-west corner and, for the state term and the last two gates, between
them and the slave's read data registers on the west side. On 1.0's layout the
farthest gate moved 8.7 um from its first place, and 18 fillers gave way (22
on the grade's); the gaps beside the gates were filled again (run 32).

Only the nets whose pins change are routed: the 16 new nets, the 32 register
outputs and the fabric reset net that each gain a gate input, and the two nets
that drove the changed D pins before. While the router runs, every other
routed net is held as fixed special shapes and its own wire is put back
unchanged afterwards, so no untouched net moves. Blockages keep the new wires
three tracks from each clock wire on its layer from M3 up, and off the layers
next to the clock trunks from M5 up, so that no clock net gains 0.1 fF or more
of coupling; the port budgets, which count from the register nearest to the
mean clock arrival, still move where that choice changes. A check of the
whole layout against the technology's rules follows, once the blockages are
gone (run 36).

ECO 2
-----

ECO 2 adds, removes and moves no cell. On each released layout the sequencer's
copy of the recombiner's done register (``product_done_q``) drives the STATUS
and PRODUCT_COUNT logic of ``u_core_regs`` through a repair buffer (an
inverter on the grade), and the scan input of the next stage of its chain
(through a hold buffer on 1.0). The repair buffer's input moves to the net of
the done register's inverted value whose nearest load is closest to it. On 1.0
that is the output of an inverter by the sequencer, about 6 um away; on the
grade it is a buffer by the recombiner whose loads include the sequencer's,
about 125 um of wire that the timing checks take in. The scan path stays, so
the copy remains a scan stage that no logic reads. Only the two nets whose
pins change are routed again, with every other net held and the clock wires
kept clear as in ECO 1, and the whole layout is checked again (run 44).

The three-lane derivative
-------------------------

The derivative ``ilex_epu_3lane`` carries 17 macros: eight banks, and a
scratch, a twist and a twiddle table for each of three lanes. They stand in
nine columns in two rows, flush with the north and south core edges. Lanes 0
and 1 and their tables keep the release's arrangement, north and south of the
centre line in the west zone. Lane 2 and its tables stand between the twist
tables and the digit banks, over the full height. The settings are in
``flow/lanes3.mk``, and ``flow/floorplan_3lane.tcl`` places the macros and
forms the regions from the widths in ``flow/geometry_3lane.tcl``.

Outline
~~~~~~~

The outline is sized the same way as the release's, from the synthesis of the
three-lane RTL (106,639 cells, 21,439 of them registers).

.. list-table::
   :header-rows: 1

   * - item
     - area (µm²)
     - source
   * - standard cells
     - 17,016
     - synthesized area of 38,343, less the macros' Liberty area of 21,327
   * - scan flops
     - 1,564
     - 21,429 flops, 0.073 µm² more each as SDFH
   * - taps and end caps
     - 301
     - 10,376 cells of 0.029 µm²
   * - macros
     - 21,769
     - fourteen of 16.72 × 84.0 µm and three of 16.72 × 42.0 µm
   * - total
     - 40,650
     -

Synthesis counts each macro at its Liberty area (1,375.94 and 687.97 µm²),
which is less than its LEF outline. The macros are therefore taken out at
that area and put back at their LEF size. At 63% the core needs 64,524 µm²,
which at 3:2 is 311.1 × 207.4 µm. The grid-aligned core is 311.04 × 207.36 µm
(5,760 sites by 768 rows), which puts the same cells at 63.0%. The die adds
the release's margins of 3.24 µm at the west and east edges and 2.16 µm at
the north and south edges, so it is 317.52 × 211.68 µm (67,213 µm²), again
exactly 3:2. Two rows of 84 µm macros leave a corridor of 39.36 µm.

Columns
~~~~~~~

Positions are from the core's west edge. Lane 2's columns and the banks are
placed from the east edge, so every width is fixed except that of the zone of
lanes 0 and 1, which takes what the core leaves (311.04 − 245.22 = 65.82 µm).

.. list-table::
   :header-rows: 1

   * - column
     - from (µm)
     - width (µm)
     - contents
   * - west strip
     - 0
     - 14.00
     - key port registers and ingress, AHB slave, crossing and core registers
   * - scratch S0, S1
     - 14.00
     - 16.72
     - pins east, toward the lane zone
   * - zone of lanes 0 and 1
     - 30.72
     - 65.82
     - lane 0 north, lane 1 south
   * - twiddle W0, W1
     - 96.54
     - 16.72
     - 42 µm tall, pins east
   * - twist channel
     - 113.26
     - 14.00
     - read registers of W0, W1, T0 and T1
   * - twist T0, T1
     - 127.26
     - 16.72
     - pins west, T0 back to back with W2
   * - lane 2 twiddle W2
     - 143.98
     - 16.72
     - 42 µm tall at the north edge, pins east, lane 2's rows below it
   * - lane 2 channel
     - 160.70
     - 24.74
     - lane 2's rows, which W2 and S2 face
   * - lane 2 scratch S2, twist T2
     - 185.44
     - 16.72
     - S2 north and T2 south, pins west, back to back with D0 and D1
   * - digit D0, D1
     - 202.16
     - 16.72
     - pins east
   * - digit channel
     - 218.88
     - 14.00
     - bank port multiplexers, read registers, read multiplexers of each half
   * - digit D2, D3
     - 232.88
     - 16.72
     - pins west, back to back with R0 and R1
   * - result R0, R1
     - 249.60
     - 16.72
     - pins east
   * - result channel
     - 266.32
     - 14.00
     - bank port multiplexers, read registers, read multiplexers of each half
   * - result R2, R3
     - 280.32
     - 16.72
     - pins west
   * - east strip
     - 297.04
     - 14.00
     - ciphertext and result port registers, recombiner

The pin channels are 14 µm wide, as in the release. Lane 2's channel is wider,
because it holds the lane's rows between its twiddle table and its scratch.
T2 faces those rows directly.

The west strip keeps the release's width and contents, so the key stream's
input registers and ``key_ready``'s register stand beside their pins, and the
third of a cycle that the key stream's budget leaves at the west edge is spent
on the pin's wire and the register's setup only. In run 48 the key stream's
inputs kept +29.3 ps of setup at SS (``key_data[8]``), next to the block's
worst, +27.6 ps inside lane 2. The ciphertext and result registers stand in
the east strip in the same way.

Lane zones and corridors
~~~~~~~~~~~~~~~~~~~~~~~~

- Lane 0 is held in the north half of its zone, from the scratch column to
  the twist channel, and in the corridor rows under the twist channel. Lane 1
  is its mirror in the south half. The rows below W0 and above W1 belong to
  the lanes.
- Lane 2 is held in its columns (x 143.98 to 185.44 µm) over the full height,
  round W2, except for a band of 14 µm at the centre line. The bank buses and
  MAC partial sums of lanes 0 and 1 cross lane 2's columns in that band on
  their way to the corridor. With lane 2 over the full height, global routing
  overflowed in the band, and a band of 18 µm cost setup and did not route
  better.
- The digit corridor runs under D0, D1 and the digit channel (x 202.16 to
  232.88 µm, the corridor height). It holds the read multiplexers that merge
  the north and south banks of the digit channel, so that each lane takes
  one read word from the digit banks.
- The result corridor runs from the second digit banks to the last result
  banks (x 232.88 to 297.04 µm). It holds the read multiplexers that merge
  the north and south result banks, the MAC combiner, the sequencer, the
  decomposer and the ciphertext port buffers, next to the channels that they
  write.
- Lane 2's band, the corridor rows between T0 and T1 and those between S2
  and T2 belong to no region and stay open for the lanes' bank buses.
- At three lanes synthesis puts most of each lane's bank read multiplexer
  into the lane. A gate that merges bank read data of one channel, up to
  three gates deep, is therefore held with that channel, and one that merges
  the two halves of a channel with its corridor.
- The flow buffers the ports after the floorplan, so the ciphertext port
  buffers join the result corridor after the first global placement, at the
  centre of the decomposer registers that they drive
  (``flow/place_3lane.tcl``). Left out of the region, they were placed at the
  west end of the digit corridor, and each ciphertext bit crossed the lanes'
  buses twice.

M6 and corridor budget
~~~~~~~~~~~~~~~~~~~~~~

The macros are the release's, so the budget over an 84 µm column is again 608
of its 1,217 free M6 tracks. At the corridor all horizontal layers are free.
Its 39.36 µm hold 820 M4 tracks and 571 M6 tracks besides the straps (M2 serves
the cells' own pins), and at most half of the 1,391 (695) may carry crossings.
Lane 2's macros are not mirrored, so both halves are counted.
``scripts/column_crossings_3lane.tcl`` counts, on the DEF of global route, the
nets with pins in one half's macro row on both sides of a column, which cross
it on M6, and the other nets with pins on both sides, which pass at the
corridor (or round the ends of the rows).

.. list-table::
   :header-rows: 1

   * - column
     - over M6, north
     - over M6, south
     - at the corridor
   * - S0, S1
     - 178
     - 61
     - 76
   * - W0, W1
     - 223
     - 206
     - 598
   * - T0 and W2, T1
     - 73
     - 133
     - 554 north, 724 south
   * - S2 and D0, T2 and D1
     - 180
     - 158
     - 471
   * - D2 and R0, D3 and R1
     - 410
     - 408
     - 502
   * - R2, R3
     - 37
     - 30
     - 242

The figures are from the global route of run 45, the current layout. Every
column is within its M6 budget. The twiddle tables are only 42 µm tall, so
the nets counted at them pass in the open rows beside them.
At the corridor lane 1's twist column carries 724 nets, over the half of its
tracks that the budget allows, although global routing has no overflow there.
That is open. The first digit banks carry
fewer than a third of their budget, because the lanes' buses reach the banks
through the corridor and the read multiplexers in it.

Layout runs
~~~~~~~~~~~

In run 40 the first floorplan overflowed global
routing by 528 tracks on 517 gcell edges, at the digit channel's west edge,
where every digit bank's read word went to all three lane zones. Holding the
lanes' read multiplexer gates with their channel and the merges of the two
halves in the corridors brought this to 142 edges, the decomposer in the
result corridor to 108 and lane 2's centre band to 42. That layout routed with
no router violations, and sign-off read +22.8 ps of setup and +9.7 ps of hold.
It had a core 1.62 µm narrower and 1.08 µm lower, sized with the macros at
their Liberty area.

Run 41 started from the corrected outline, which alone
gave 48 edges. About 70 of the 930 nets on the overflowing edges belonged to
the ciphertext path: the bits ran from the east edge to their port buffers at
the corridor mouth and back to the decomposer. With the buffers in the result
corridor, 12 edges stay one track over the adjusted capacity, all with free
tracks: at the gcells that straddle the east edge of D0 and D1, where only M6
runs horizontally, in the digit channel and at the edges of lane 2's band.
A band of 18 µm left 19 edges and missed setup by 32 ps at global route, a 15%
M6 reserve left 14, and a digit channel of 16.16 µm left 23, again on the
edge of D0 and D1, so none of them was kept.

Run 45 laid the same floorplan out again from the netlist with ECO 2's change
and the current constraints, 207 cells larger. Global routing ended with 78
edges one track over, most at the same edge of D0 and D1 and 16 by the result
corridor, the router left no violation, and sign-off read +27.6 ps of setup
and +8.6 ps of hold (run 48). No attempt was made at those edges.

.. list-table::
   :header-rows: 1

   * - figure, layout of run 41
     - value
   * - setup at SS after placement, before repair
     - −415.8 ps
   * - setup after the clock tree and repair
     - +23.4 ps, 1,498 hold buffers
   * - global route
     - 12 edges one track over, +20.2 ps after repair, 1,586 hold buffers
   * - detailed route
     - 0 violations after six passes
   * - after the hold ECO
     - +12.6 ps setup, +10.1 ps hold, 703 hold buffers
   * - cells and utilization
     - 125,428 cells, 14.0% SLVT, 66% of the core
   * - sign-off, slack and electrical
     - pass, +13.9 ps setup (SS), +10.1 ps hold (FF)
