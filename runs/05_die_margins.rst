North and south die margins
===========================

Global route at 20:18, after the inferred clock gates' test enables were
moved to ``scan_en`` and the lanes were kept out of the rows below the
twiddle tables. Overflow rose from 8 to 15 tracks (M2 1, M4 2, M6 12), and
the tightest area was at the north core edge above the lane zone.

.. code-block:: text

   GRT-9011 Tightest area (78.7, 183.5) (80.9, 185.8) um: 108% of what detailed routing can fill

Cause
-----

With a die margin of 1.08 um the router had no room round the ends of the
macro rows, where M2 to M4 are free.

Fix
---

The north and south die margins were widened to 2.16 um, which keeps the
outline at 3:2 (281.88 by 187.92 um).

.. list-table::
   :header-rows: 1

   * - run
     - overflow
     - wire (m)
   * - 20:18, margins 1.08 um
     - 15
     - 1.050
   * - 20:46, margins 2.16 um, new straps (run 06)
     - 9
     - 1.047

Unchecked
---------

The run stopped at global routing.
