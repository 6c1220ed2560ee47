First global routes of the full netlist
=======================================

Three global routes of the 19:36 netlist (75,000 cells) with the pin
channel and lane regions, 19:50 to 19:58. The figure comes from the final
congestion report of the router, in tracks over the adjusted capacity. All overflowing
edges still had free tracks.

.. list-table::
   :header-rows: 1

   * - run
     - M2
     - M4
     - M6
     - total
     - wire (m)
     - tightest area (um)
   * - 19:50
     - 13
     - 11
     - 105
     - 129
     - 1.096
     - (61.6, 85.5), twiddle column at the corridor
   * - 19:55
     - 19
     - 10
     - 37
     - 66
     - 1.091
     - (60.4, 110.6), twiddle column
   * - 19:58
     - 0
     - 0
     - 8
     - 8
     - 1.037
     - (201.8, 12.5), digit channel

Cause
-----

The MAC combiner and the sequencer settled in the west corridor, where the
scratch channels already send their traffic to the lanes. Their buses to
the result banks then crossed the twist and twiddle columns on M6, where
the first two runs overflowed.

Fix
---

The MAC combiner and the sequencer are held in the corridor between the
first digit bank and the last result bank, the fabric pins stand above the
west strip, where the fabric logic is placed, and the global router keeps 20% of M6 in reserve instead of
25%, because M6 carries straight wires over the macros that neither end
nor change layer there.

Unchecked
---------

These runs stopped at global routing, so no slack was read.
