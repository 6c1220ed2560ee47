Three-lane derivative: corrected outline and closing layout
===========================================================

The design review found the first outline 442 µm² short (row T2), because synthesis counts the macros at their
Liberty area. The floorplan notes' section The three-lane derivative derives the corrected outline: a core of
311.04 × 207.36 µm and a die of 317.52 × 211.68 µm. The columns are set from the core box, so the extra width went
to the zone of lanes 0 and 1 and the extra height to the corridor. These runs started from run 40's floorplan F and
were judged at global route.

Cause of the remaining overflow
-------------------------------

The corrected outline alone (I) left 48 edges over, against run 40's 42. The nets on the overflowing edges of run
40's routed layout were traced on its DEF. About 70 of the 930 were ciphertext nets. The flow buffers the ports just
before global placement, after the floorplan has grouped the decomposer into the result corridor, so the 52
ciphertext input buffers joined no group, and the placer put them at x = 180 to 205 µm, at the mouth of the digit
corridor, 110 µm west of their pins. Every ciphertext bit crossed the west end of the digit corridor twice.
``flow/place_3lane.tcl`` now moves each input buffer whose loads are all in the result corridor into it after
global placement, at the centre of its loads:

.. code-block:: text

   [INFO FLW-0918] 52 port buffers joined the result corridor beside their loads

.. list-table::
   :header-rows: 1

   * - run
     - change
     - overflow at the end of global route
     - setup after global-route repair
   * - I
     - corrected outline
     - 48 edges, 48 tracks
     - +18.2 ps
   * - J
     - I and the ciphertext buffers in the result corridor
     - 12 edges, 12 tracks
     - +20.2 ps
   * - K
     - J with lane 2's free band 18 µm instead of 14
     - 19 (not kept)
     - -31.8 ps at ``key_ready``
   * - L
     - J with 15% of M6 reserved instead of 20%
     - 14 (not kept)
     - +20 ps
   * - M
     - J with a digit channel of 16.16 µm
     - 23 (not kept)
     - +4.5 ps, the tree-stage repair ended at -20.5 ps

The 12 edges left are each one track over the adjusted capacity, and every one has free tracks: the gcells that
straddle the east edge of D0 and D1, where only M6 runs horizontally (capacity 7 to 9), the digit channel, and the
edges of lane 2's band. The gcells on the D0 and D1 edge came back in every variant. Detailed routing was started
with them, since each try at the residue gave more.

Final layout
------------

J's settings were taken from synthesis to the final views (``make layout LANES=3``).

.. list-table::
   :header-rows: 1

   * - stage
     - J (final)
     - run 40 (F2)
   * - placed, before repair
     - -415.8 ps, TNS -110,294 ps
     - -392 ps
   * - clock tree and repair
     - +23.4 ps, 1,498 hold buffers
     - +23.1 ps, 1,268
   * - global route, before and after repair
     - -23.5 and +20.2 ps, 1,586 hold buffers
     - +5.8 and +20.8 ps
   * - overflow at the end of global route
     - 12 edges, 12 tracks
     - 42 edges
   * - detailed route
     - 9,381 violations in the first pass, 0 after six
     - 0 after five
   * - routed, before and after the hold ECO
     - setup +12.6 ps, hold +4.0 to +10.1 ps, 703 hold buffers
     - +24.0 to +22.9 ps, hold +1.9 to +10.1 ps
   * - final report
     - WNS +12.3 ps, TNS 0; 42,323 µm² of cells, 66%; 125,428 cells, 14.0% SLVT
     - +22.5 ps; 124,052 cells
   * - sign-off ``--only slack,electrical``
     - PASS: setup +13.9 ps at SS, hold +10.1 ps at FF, shift setup +4.39 ns; electrical 13 of 13
     - slack +22.8 and +9.7 ps
   * - floorplan check
     - 53 passed, utilization 64.3%
     - 53 passed
   * - early check
     - lock, taps (116,887 cells on rows), constraints, exceptions pass
     - the same

Setup came out 9 ps lower than run 40's with the same margins. It was not chased, since it stays positive at every
corner. The crossing counts of ``scripts/column_crossings_3lane.tcl`` on this layout's global-route DEF are in the
floorplan notes: every macro column is within its M6 budget of 608, and at the corridor the twiddle and twist
columns carry 716 and 778 nets, over the half (695) of its tracks that the budget allows.

Scan chains 4 and 5 end on flops of lane 1, 79.0 and 88.3 µm from the chains' other flops. Every chain end is an
ordinary flop with a synchronous reset, since the synchronizers' first stages are never swapped to scan flops, the
core chains hold 1,401 or 1,402 flops, and a shift-mode timing run on this layout gave the far flops +53.8 and +47.3
ps of hold at FF. They were left as they are.

The unit picture (``doc/layout_3lane.png``) gives lane 2 the viewer's eighth colour, which the AHB slave and the
crossing gave up to share the sequencer's. Release 1.0's picture rendered with the old and the new script came out
the same, byte for byte.

Open: the 12 gcell edges one track over, and the corridor crossings over half its tracks at the twiddle and twist
columns.
