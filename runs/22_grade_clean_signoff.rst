The 1.6 GHz grade signed off from a clean checkout
==================================================

Commit ``8269713`` in a fresh clone with an empty ``build/``, and the one command for the grade's sign-off:

.. code-block:: text

   make signoff GRADE=1600 SIGNOFF_FLAGS=--record SIGNOFF_CORES=8

The flow's tools ran on four threads each and sign-off on eight cores. Synthesis at 625 ps and the layout
came out byte for byte as the grade's flow variant of run 21 (the same final DEF and netlist).

Result
------

.. code-block:: text

   PASS  slack        42 of 42 items passed, 234 s
   PASS  routing      6 of 6 items passed, 884 s
   PASS  clocks       16 of 16 items passed, 1058 s
   PASS  sdc          21 of 21 items passed, 1058 s
   PASS  gatesim      24 of 24 items passed, 1476 s
   PASS  power        4 of 4 items passed, 1502 s
   PASS  ir           2 of 2 items passed, 1708 s
   PASS  drc          3 of 3 items passed, 1764 s
   PASS  mutants      2 of 2 items passed, 1883 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ilex_epu_1600: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The run wrote the grade's figures to ``runs/signoff.csv`` under ``ilex_epu_1600``. Every own check of ``make
checks`` then passed on the grade's layout: the four-state reset runs on the RTL and both netlists, both fault
copies, the SLVT share (16.50%), scan shift through the 16 chains, the clock tree report at three corners and the
clock gating share (97.13%), each with its self-test. The whole command took 37 min 14 s; the layout took
3 min 40 s of it, and sign-off 31 min 23 s.

Against release 1.0
-------------------

Release 1.0's figures are those of run 16 (commit ``1e71e7a``), which runs 17 and 18 repeated. Overflow is the
router's count of gcell edges over the adjusted capacity after the last route of global routing.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0, 680 ps (run 16)
     - 1.6 GHz grade, 625 ps (run 22)
   * - worst setup slack
     - +28.9 ps at SS, ``key_data[45]``
     - +7.6 ps at SS, a key stream input
   * - worst hold slack
     - +6.7 ps at FF, ``scan_in[4]``
     - +2.4 ps at FF, a key stream input
   * - shift mode setup slack, SS
     - +4.49 ns
     - +4.52 ns
   * - mean clock insertion, ``core_clk``, SS / TT / FF
     - 282.4 / 208.2 / 166.8 ps
     - 221.6 / 170.6 / 143.2 ps
   * - clock skew, ``core_clk`` at SS (sign-off)
     - 24.8 ps
     - 33.8 ps
   * - port registers from the mean, SS (sign-off)
     - 10.5 ps
     - 15.8 ps of 31.25
   * - clock slew at the registers, TT
     - 24.6 ps
     - 25.7 ps
   * - SLVT share of the final cells
     - 12.2%
     - 16.5%
   * - cells, synthesized / placed
     - 76,064 / 89,339
     - 75,997 / 87,345
   * - hold buffers (on ports, at SRAM inputs, on scan shift)
     - 4,454
     - 2,068 (367, 404, 947)
   * - cell area, utilization
     - 14,782 µm², 65.9%
     - 14,622 µm², 65.6%
   * - wire length
     - 0.788 m
     - 0.792 m
   * - power at the workload, TT
     - 170.7 mW (clock network 12.6 mW)
     - 181.9 mW (clock network 14.0 mW)
   * - static IR drop, VDD / VSS
     - 1.14% / 1.26%
     - 1.20% / 1.26%
   * - overflow at the end of global routing, default / second draw
     - 0 / 1 edge
     - 0 / 5 edges
   * - router violations
     - 0
     - 0
   * - mutants caught, all / control
     - 29 of 30 / 18 of 20 (run 18)
     - 29 of 30 / 18 of 20
   * - cycles per product, sustained
     - 12,724
     - 12,724

Power is higher by the faster clock and the SLVT clock tree, and lower by the 2,386 hold buffers that the grade
does not need. The drop follows the current. The key stream inputs hold the worst setup and hold ends: their
window between hold at FF and setup at SS is what the port budgets leave once the derated insertion delay is
paid (run 19), and the grade's flow spends it as the hold ECO needs (run 21).
