Power straps
============

The static analysis of the flow after global routing, at the slow corner
with its default activity, read the drop on VDD.

.. list-table::
   :header-rows: 1

   * - grid
     - worst drop
     - average drop
   * - M7 at 21.6 um, M6 and M8 straps from the core edge
     - 16.3%
     - 4.5%
   * - M7 at 10.8 um, M6 and M8 straps half a pitch in (20:46)
     - 5.8%
     - 2.0%

Cause
-----

M6 and M8 both run horizontally, so the M7 straps alone carry the current
between them, and at 21.6 um they were too few. The worst drop was in the
top rows of the lane zone, farthest from a strap.

Fix
---

The M7 pitch was halved to the M8 pitch, and the M6 and M8 straps start
about half a pitch in from the core edge.

Sign-off later read 1.31% (9.19 mV) on the routed layout of run 08, fed at
the 26 M9 pin shapes of each rail at the typical corner with the workload's
activity and 3 mW for each SRAM, against the limit of 3%. The figure of the flow
is higher because it takes the slow corner and a default activity. The
SRAM power is an estimate, since the macros have a typical view only.

Unchecked
---------

Current density is not judged. The strap pitch has not been derived from
the budget, since the measured drop is well inside it.
