Raw reset path after placement
==============================

Placed timing of a trial synthesis of the full RTL, 19:50. The worst
functional path began at the core reset pin.

.. code-block:: text

   core_rst_n -> INV -> OA222 -> NOR -> key_ready      -263 ps at placement
   u_reset_sync.stage2 -> OA222 -> ... -> key_ready    -222 ps

Cause
-----

Synthesis merged the ``scan_mode`` multiplexer of the reset synchronizer
with the gating of ``key_ready``. Case analysis of ``scan_mode`` = 0 then no
longer cut the path from the raw reset, and the crossing check of sign-off later
counted 472 paths from ``core_rst_n`` into core registers.

Fix
---

The bypass is written as an OR of the synchronized reset and
``scan_mode & rst_n``, so that no term passes the raw reset with
``scan_mode`` at 0. Run 09 confirms it on the new netlist: the crossing
check passes with 11 of 11 items.

The accumulator loop was read on the same layouts at the slow corner.

.. list-table::
   :header-rows: 1

   * - stage
     - loop slack (ps)
   * - placement, before repair
     - -16
   * - after the post-placement repair
     - -9
   * - after the clock tree and repair
     - +25

All three are under the 10% of 530 ps at which the architecture plan moves
the loop to a carry-save sum, and that change followed at 21:52.
