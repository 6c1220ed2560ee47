Three-lane derivative: first full sign-off pass
===============================================

Commit ``9ff2713`` was cloned into a fresh folder with an empty ``build/`` and ``HOME``, and

.. code-block:: text

   make signoff LANES=3

built the patched copy, synthesized it, laid it out from synthesis to GDS (5 minutes) and ran every check of
``signoff/ilex_epu_3lane.toml`` at ``-j 4`` in both modes. The run took 87 minutes and at most 22 GB. The
project's own checks were run beside its last part, with ``make checks LANES=3 CHECKS_COPY=build/3lane``, since
make stops before them when sign-off fails.

Result
------

.. code-block:: text

   PASS  slack        42 of 42 items passed, 768 s
   PASS  bench        16 of 16 items passed, 1648 s
   PASS  ir           2 of 2 items passed, 2326 s
   PASS  gatesim      24 of 24 items passed, 4480 s
   PASS  drc          3 of 3 items passed, 4689 s
   PASS  mutants      2 of 2 items passed, 4934 s
   PASS  goals        1 of 1 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for ilex_epu_3lane: run once with --record, and commit it
   SIGNOFF FAIL ilex_epu_3lane (not signed off): 27 passed; failed: record; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Every check that judges the design passed: size, placement, structure, grid, design, LVS, equivalence, crossings,
electrical, parasitics, slack, corners, RTL, coverage, macros, bench, power, constraints, clocks, exceptions, SDC,
IR drop, routing, the bench on both netlists, DRC, mutants and the throughput goal. The one failure is the record
check, which compares a run's figures with ``runs/signoff.csv`` and has no row for a new level. The lock check had
no locked copy to compare in the clone's folder, as in CI, and passes in the working tree.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack
     - +13.9 ps at SS (``key_data[10]``), +78.9 ps at TT, +109.8 ps at FF
   * - hold slack
     - +10.1 ps at FF, +26.9 ps at SS; shift setup +4.39 ns
   * - clock
     - mean insertion 291 ps at SS, skew 50.2 ps, port registers within 18.0 ps of the mean (at most 34)
   * - static drop
     - 1.19% on VDD, 1.47% on VSS, at 203.4 mW (121.2 mW of it the SRAMs at 3 mW each, estimated)
   * - size
     - 106,622 synthesized cells, 125,428 placed, 20,252 µm² of cells, 65.6% of the core
   * - outline
     - die 317.52 × 211.68 µm (67,213 µm²), core 311.04 × 207.36 µm
   * - routing
     - 1.268 m of wire, 0 router violations, 0 DRC violations (107,222 markers of the classes that a stock block shows)
   * - throughput
     - 10,568 cycles per product (goal at most 11,500), 14,783 for one product
   * - coverage and mutants
     - 98.66% of lines, 98.00% of branches; 29 of 30 and 19 of 20 mutants caught

Own checks
----------

.. code-block:: text

   check-xrtl: pass                  check-vt: pass (14.00% SLVT of 125,428 cells)
   check-xrtl-fault: pass            check-vt-synth: pass (9.39%)
   check-idle-fault: pass            check-vt-selftest: pass
   check-clock-stop-fault: pass      check-scan: pass (16 chains, 1,402 flops at most)
   check-xnetlist: pass              check-scan-selftest: pass
   check-xfinal: pass                check-clock-tree: FAIL
   check-clock-gating: pass (20,874 of 21,439 flops gated, 97.36%)
   check-clock-tree-selftest, check-clock-gating-selftest, check-lanes3-probe, check-lanes3-probe-selftest: pass

   CLOCK TREE FAIL core_clk skew 50.2 ps above the aim of 40 ps at SS
   core_clk  slow   21034 registers  min 277.2  mean 291.0  max 327.4  skew 50.2  port_off 13.8

The clock tree meets the plan's aim of 300 ps of insertion on average, but its skew at SS is 50.2 ps against the
aim of 40, with the latest register 327 ps from the root. Sign-off's clock check passed, since its own bars are
the port registers' offset and the slew. At TT and FF the skew is 31.5 and 24.1 ps, within the aim. The released
block had 24.8 ps at SS on a core 36 µm narrower; the derivative's tree runs from the south edge's centre to both
strips and to the far corners of nine macro columns. The tree builder's own report at the tree stage gave
latencies of 293.5 to 317.2 ps (23.8 ps of skew) by its wire estimate, so the spread appeared after that stage,
with the routed and extracted wires and the later repairs. Not chased in this pass.

Recorded run
------------

In the same clone and on the same layout, ``signoff run signoff/ilex_epu_3lane.toml -j 4 --record`` then ran every
check again and wrote the derivative's figures to ``runs/signoff.csv`` (76 minutes, beside a CI run for its first
20):

.. code-block:: text

   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ilex_epu_3lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Its figures equal the first run's: setup +13.9 ps, hold +10.1 ps, 203.4 mW, 106,622 synthesized cells, a wire
length of 1.268 m and 10,568 cycles per product. The recorded rows are committed, so the next full run compares
with them.

What is open
------------

- The clock tree's skew at SS, 50.2 ps against the plan's aim of 40.
- Global routing ends with 12 gcell edges one track over (run 41), and the corridor carries crossings over half of
  its tracks at the twiddle and twist columns of lanes 0 and 1.
- The outline has not joined the locked limits, so no outline goal is judged.

The first two are listed in ``signoff/pending``.
