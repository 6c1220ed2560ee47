Setup margin after the carry-save accumulator
=============================================

The carry-save accumulator changed the netlist to 75,883 cells and 16,779
registers. Its first layout, with the fixes of run 09, closed with a small
setup miss in the final report of the flow on extracted parasitics.

.. code-block:: text

   global route repair    WNS -23.378 ps -> +5.440 ps, 7 endpoints
   final report           worst slack max -2.44   tns max -23.89

Cause
-----

Repair after global routing works on estimated wires. After detailed
routing and extraction the worst paths lost about 8 ps, and no repair
follows detailed routing.

Fix
---

Timing repair keeps 10 ps of setup in hand, as it keeps 15 ps of hold.

.. list-table::
   :header-rows: 1

   * - figure
     - 22:13
     - 22:26
   * - setup slack, flow final report
     - -2.4 ps
     - +15.7 ps
   * - total negative slack
     - -23.9 ps
     - 0
   * - global-route overflow
     - 10 (M6)
     - 6 (M2 1, M6 5)
   * - router violations
     - 0
     - 0
   * - hold buffers
     - 8,050
     - 8,664
   * - design area
     - 33,549 um2
     - 33,662 um2

Unchecked
---------

Sign-off did not read either layout. The next run (11) adds the scan chain
ends and goes to sign-off.
