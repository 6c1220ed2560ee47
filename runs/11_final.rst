Final layout and sign-off
=========================

The layout of 22:37 on the netlist of the carry-save accumulator (75,883
cells, 16,779 registers) is the one that sign-off reads from
``build/layout/final``. It carries all fixes of runs 09 and 10, and each
scan chain now ends on a flop with a synchronous reset.

Scan chain ends
---------------

In the first routed layout eight core chains ended on datapath flops
without reset, so their ``scan_out`` stayed unknown after reset in the
four-state check of the final netlist. The stitch step now moves the reset
flop nearest the end of each chain to its end. Synthesis merges the reset
into the next-state logic, so a reset flop is one whose data input reaches
the output of the core reset synchronizer (or ``ahb_hresetn`` in the fabric
chain) through gates alone. This adds no logic, and the flops keep their
function. Only chain 2, a slab of lane datapath, holds no such flop. It
swaps its last flop for a spare reset flop of chain 1, 21.8 um away.

A first try at 22:31 moved that flop from chain 1 to chain 2, which left
the core chains two flops apart where the floorplan check allows one. The
swap keeps them within one (1,091 and 1,092 flops).

Flow figures
------------

.. list-table::
   :header-rows: 1

   * - figure
     - run 08 (21:24)
     - this run
   * - setup slack, flow final report
     - +8.3 ps
     - +9.4 ps
   * - router violations
     - 0
     - 0
   * - global-route overflow
     - 9
     - 21 first, 8 after repair
   * - wire after global route
     - 1.047 m
     - 1.043 m
   * - hold buffers
     - 6,550
     - 8,128
   * - design area
     - 33,245 um2
     - 33,602 um2
   * - SLVT share, final netlist
     - 10.4%
     - 11.6%
   * - flow static drop, VDD
     - 7.06%
     - 6.42%

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - floorplan check on the placed design
     - 50 passed, 0 failed
   * - equivalence of the routed netlist with the RTL
     - equivalent (exit 0)
   * - scan shift through all 16 chains
     - pass
   * - four-state reset check of the final netlist
     - 0 of 6 runs failed
   * - SLVT share
     - 11.57% against 25%

The other targets of the checks (four-state RTL and synthesized netlist,
the fault self-test, the SLVT and scan self-tests) pass as well.

Overflow
--------

Global-route overflow stays at a few tracks over the adjusted capacity,
with free tracks on all edges, and moves between runs of nearly the same
design (4 to 21 in runs 09 to 11). The edges lie at macro pin edges near
the north and south core edges (digit banks D2 and D3 at x = 200 um, the
twist table T1 at x = 48 um, the twiddle table W0 at x = 80 um) and at the
east end of the lane zone by the centre line (x = 160 um). Lowering the
reserve in the pin strips by a region adjustment cut capacity further and
raised the overflow from 0 to 36 in a trial global route, so it was not
used. The detailed router finishes with no violation in each run. The cause
was not found. The hold buffers of the SRAM inputs, which sit at
those pin edges, are the first suspect.

Sign-off
--------

The whole run with both modes gave SIGNOFF PASS, and its figures are
recorded in ``signoff.csv``.

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   PASS  routing      6 of 6 items passed
   PASS  ir           2 of 2 items passed
   SIGNOFF PASS ilex_epu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - run 08
     - this run
   * - setup slack, slow corner
     - +13.6 ps
     - +5.7 ps
   * - hold slack, fast corner
     - -2.9 ps
     - +2.5 ps
   * - slew and capacitance misses
     - 17
     - 0
   * - clock pins over 60 ps, typical corner
     - 37
     - 0 (worst clock slew 29.2 ps)
   * - clock skew, latency
     -
     - 40.3 ps, 299 ps
   * - ports without a buffer
     - 2
     - 0
   * - static drop, VDD
     - 1.31%
     - 1.26% (8.8 mV)
   * - power
     - 173.1 mW
     - 171.6 mW
   * - routed wire
     - 0.893 m
     - 0.856 m
   * - cycles per product
     - 12,723
     - 12,724

Unchecked
---------

Paths into and out of the SRAMs, their power and the static drop rest on
the macros' typical view and are estimates. Sign-off checked the
functional and shift modes only. The setup and hold margins at sign-off
are thin (5.7 and 2.5 ps), so any change to the netlist or the flow needs
a new whole run.
