Three-lane derivative: first floorplan to first routed layout
=============================================================

The first layouts of ``ilex_epu_3lane`` ran on the floorplan of the floorplan notes as first drawn: a core of
309.42 × 206.28 µm, 17 macros in nine columns, lanes 0 and 1 in the north and south halves west of the twist
tables, lane 2 between them and the digit banks, and the banks in pairs facing their channels as at two lanes.
Runs A to C read the first synthesis (106,637 cells), D onwards the synthesis with lane 2's MAC logic left out
(106,639 cells, run 39). Each variant was judged at global route, and F was then taken to the end (F2).

What the first floorplan showed
-------------------------------

At three lanes every lane is wired to every bank. In run A the traffic of all three lanes met the digit channel
at its west edge, and global routing ended with 517 gcell edges over by 528 tracks, the tightest at the D0/D1
pin edge (112%), horizontal, from y = 60 to 140 µm. The design review had predicted this crossing (row T1).
Reading the nets on the overflowing edges gave three causes, fixed one at a time:

- Synthesis puts most of each lane's digit read multiplexer inside the lane, so every lane received all four
  digit words (512 nets). The gates that merge the north and south banks for a lane are now held in a digit
  corridor region under the first digit column and the digit channel (run D). Held in the channel halves
  instead, they overflowed by 2,706 tracks at the D1 pin edge (run C).
- The MAC combiner and the sequencer sat at the mouth of the digit channel. They are now held in a result corridor
  from the second digit column east, and the decomposer with them, since it found no room in the east strip and
  had spread from x = 12 to 186 µm, sending the ciphertext words across the block (run E).
- Lanes 0 and 1 reach the banks through lane 2's columns at corridor height, where lane 2's own wires also ran.
  Lane 2's zone now leaves a band of 14 µm of free rows at the centre line (run F).

.. list-table::
   :header-rows: 1

   * - run
     - change
     - overflow at the end of global route (edges / tracks)
     - tightest
   * - A
     - floorplan as drawn
     - 517 / 528
     - digit channel's west edge, 112%
   * - B
     - bank input trace stops at lane cells, combiner and sequencer from the second digit column
     - 257 / 259
     - lane 2's zone at the centre line
   * - C
     - read multiplexers in the digit channel halves
     - 2,154 / 2,706 (not kept)
     - D1 pin edge, 137%
   * - D
     - north and south merges in a digit corridor, combiner and sequencer in a result corridor
     - 142 / 142
     - lane 2's zone at the centre line, 108%
   * - E
     - decomposer in the result corridor
     - 108 / 108
     - digit corridor's mouth, 110%
   * - F
     - a free band at the centre line in lane 2's zone
     - 42 / 42
     - digit corridor's mouth, 108%
   * - G
     - digit corridor narrowed to the channel
     - 227 / 228 (not kept)
     - D0 and D1 pin edges
   * - H
     - digit corridor widened over lane 2's scratch and twist column
     - 132 / 137 (not kept)
     - lane 2's zone, where the multiplexers spread

Timing after the tree and repair stayed between +22 and +23 ps in every kept variant, with the repair keeping 10
ps in hand; run D's tree-stage repair ended at -37.8 ps and was met again at global route.

The first routed layout (F2)
----------------------------

F's floorplan was taken to the final report with the 1.6 GHz grade's hold handling: repairs before routing keep
5 ps of hold, and the hold ECO on the routed database keeps 6.

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - placed, before repair
     - WNS -392 ps, TNS -104,143 ps
   * - clock tree and repair
     - +23.1 ps, TNS 0, 1,268 hold buffers
   * - global route
     - 42 gcell edges one track over (all with free tracks), 0.4% of the die above 100%; +20.8 ps after repair
   * - detailed route
     - 9,246 violations in the first round, 0 after five; 0 antenna violations
   * - hold ECO
     - 690 hold buffers; hold +1.86 to +10.08 ps, setup +24.0 to +22.86 ps
   * - final report
     - WNS +22.54 ps, TNS 0, hold +10.08 ps; 42,228 µm² of cells, 66%; 124,052 cells, 15.8% SLVT
   * - sign-off ``--only slack``
     - PASS, 42 of 42: setup +22.8 ps, hold +9.7 ps
   * - floorplan check
     - 53 passed; a DEF with D3 flipped fails one item
   * - ``make early LANES=3``
     - lock, taps, constraints and exceptions pass

The flow's own static drop read 6.6% on VDD and 7.1% on VSS at SS with default activity, as release 1.0's did
(6.9% and 7.1%); sign-off's drop with the workload's power is judged in the full run. Scan chains 1 and 4 end on
reset flops 84 to 95 µm from the rest of their chain.

Open after this run: the 42 edges of global-route overflow, and the outline, which the design review found 442
µm² short (row T2).
