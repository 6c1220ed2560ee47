The 1.6 GHz grade signed off again, with its output buffers
===========================================================

Run 23 changed the grade's layout, so the grade was signed off and recorded again from a clean checkout:
commit ``1474d49`` in a fresh clone with an empty ``build/``:

.. code-block:: text

   make signoff GRADE=1600 SIGNOFF_FLAGS=--record SIGNOFF_CORES=8

The final DEF is the one of run 23's variant, byte for byte.

Result
------

.. code-block:: text

   PASS  slack        42 of 42 items passed, 348 s
   PASS  routing      6 of 6 items passed, 1380 s
   PASS  clocks       16 of 16 items passed, 1418 s
   PASS  sdc          21 of 21 items passed, 1418 s
   PASS  power        4 of 4 items passed, 1749 s
   PASS  drc          3 of 3 items passed, 1894 s
   PASS  ir           2 of 2 items passed, 1937 s
   PASS  mutants      2 of 2 items passed, 2067 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS ilex_epu_1600: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The run wrote the grade's figures to ``runs/signoff.csv`` in place of run 22's. Every own check of ``make
checks`` passed on the layout (SLVT share 16.52%, clock gating 97.13%, scan shift through all 16 chains, the
clock tree report at three corners with 220.9 ps insertion and 33.3 ps skew at SS). The command took 41 min
56 s: the layout 4 min 54 s and sign-off 34 min 27 s, with a sign-off timing run of another layout beside it
for its first minutes. Global routing ended without overflow (one edge after the design-rule repair, none
after the next routes), and the hold ECO added or moved 351 cells and routed 674 nets again.

Against release 1.0
-------------------

Release 1.0's figures are those of run 16 (commit ``1e71e7a``), which runs 17 and 18 repeated; the grade's are this run's. Overflow is the
router's count of gcell edges over the adjusted capacity after the last route of global routing.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0, 680 ps (run 16)
     - 1.6 GHz grade, 625 ps (run 24)
   * - worst setup slack
     - +28.9 ps at SS, ``key_data[45]``
     - +6.9 ps at SS, a key stream input
   * - worst hold slack
     - +6.7 ps at FF, ``scan_in[4]``
     - +3.4 ps at FF, a key stream input
   * - shift mode setup slack, SS
     - +4.49 ns
     - +4.54 ns
   * - mean clock insertion, ``core_clk``, SS / TT / FF
     - 282.4 / 208.2 / 166.8 ps
     - 220.9 / 169.9 / 142.6 ps
   * - clock skew, ``core_clk`` at SS (sign-off)
     - 24.8 ps
     - 33.3 ps
   * - port registers from the mean, SS (sign-off)
     - 10.5 ps
     - 16.3 ps of 31.25
   * - clock slew at the registers, TT
     - 24.6 ps
     - 25.8 ps
   * - SLVT share of the final cells
     - 12.2%
     - 16.5%
   * - cells, synthesized / placed
     - 76,064 / 89,339
     - 75,997 / 87,358
   * - hold buffers (on ports, at SRAM inputs, on scan shift)
     - 4,454
     - 2,081 (375, 404, 946)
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

Power is higher by the faster clock and the SLVT clock tree, and lower by the 2,373 hold buffers that the grade
does not need. The drop follows the current. The key stream inputs hold the worst setup and hold ends: their
window between hold at FF and setup at SS is what the port budgets leave once the derated insertion delay is
paid (run 19), and the grade's flow spends it as the hold ECO needs (run 21).
The SLVT output buffers (run 23) moved the key stream ends by about a picosecond each way and gave
``key_ready`` 4.9 ps more.
