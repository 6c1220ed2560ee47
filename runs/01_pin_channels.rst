Pin channel regions
===================

Global routing of the first placed design, with the macros in their columns
and no region for the read registers, overflowed by 27,628 tracks.

Cause
-----

Left free, the read register and read clock gate of each macro followed its
far reader. The read bus of each bank then crossed the digit bank column on M6, the
only horizontal layer over a macro, instead of one merged bus for each lane.

Fix
---

The read register and read clock gate of each macro and the bank port multiplexers
two gates deep are held in the channel that its pins face. Read
multiplexers up to three gates deep join the channel of their source. The
regions are removed before the clock tree, so that hold buffers can stand
next to the pins.

.. list-table::
   :header-rows: 1

   * - run
     - global-route overflow
   * - no channel regions
     - 27,628
   * - channel regions (run 04, first full netlist)
     - 86

Unchecked
---------

No timing or detailed routing was run at this stage. The log of the run was not
kept, so the layers of the overflow are not known.
