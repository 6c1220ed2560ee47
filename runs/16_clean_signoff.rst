Sign-off from a clean checkout
==============================

Runs 11 to 15 were signed off from working folders, some of them before the
outline joined the locked limits. This run took commit ``1e71e7a`` into a
fresh clone with an empty ``build/`` and ran the one command that the
requirements name for sign-off:

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=8

The flow's tools ran on four threads each (``TOOL_THREADS`` in the tools'
make include), as in every run since run 11, and sign-off on eight cores.
Synthesis and the layout came out byte for byte as in run 15: the same
synthesized netlist, and the same final DEF, netlist and scan chain order.

Result
------

.. code-block:: text

   PASS  slack        42 of 42 items passed, 346 s
   PASS  gatesim      24 of 24 items passed, 1646 s
   PASS  drc          3 of 3 items passed, 1849 s
   PASS  ir           2 of 2 items passed, 1909 s
   PASS  mutants      2 of 2 items passed, 1996 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ilex_epu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The goals are the outline (die area 52,971 µm², within its locked bounds)
and the throughput. The run wrote its figures to ``runs/signoff.csv``, so
the next whole run compares against them in ``record``. Every own check of
``make checks`` passed on the same layout: the four-state reset runs on the
RTL and both netlists, the idle selection fault, the SLVT share (12.20%),
scan shift through the 16 chains, the clock tree report at three corners and
the clock gating share (97.13%), each with its self-test.

Wall time
---------

.. list-table::
   :header-rows: 1

   * - stage
     - from
     - wall time
   * - synthesis
     - 06:23:59
     - 33 s
   * - layout: floorplan, grid and taps
     - 06:24:32
     - 9 s
   * - layout: scan swap, placement and scan stitch
     -
     - 53 s
   * - layout: clock tree and repair
     -
     - 43 s
   * - layout: global route and repair
     -
     - 21 s
   * - layout: detailed route
     -
     - 16 s
   * - layout: fill, GDS merge and report
     -
     - 19 s
   * - sign-off, both modes, every check
     - 06:27:44
     - 33 min 17 s
   * - own checks
     - 07:01:01
     - 1 min 24 s
   * - total
     - 06:23:59 to 07:02:25
     - 38 min 26 s

The layout stages are the flow's own figures (161 s in all); make and the
copies of the final views take the rest of the 3 min 12 s between
synthesis and sign-off. Sign-off's checks run side by side, and its longest
are the mutants, DRC and the netlist simulations.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run 16
   * - setup slack, SS
     - +28.9 ps (``key_data[45]`` into the key ingress)
   * - hold slack, FF
     - +6.7 ps (``scan_in[4]`` into the first flop of chain 4)
   * - placed cells, cell area, utilization
     - 89,339, 14,782 µm², 65.9%
   * - wire
     - 0.788 m
   * - power at the workload
     - 170.7 mW (99.4 mW of it in the SRAMs, an estimate)
   * - static IR drop
     - 1.14% on VDD, 1.26% on VSS
   * - clock latency, skew and port register spread, SS
     - 282 ps, 24.8 ps, 10.5 ps
   * - coverage
     - 98.7% of lines, 98.0% of branches
   * - mutants caught
     - 29 of 30, and 17 of 20 in control logic

Hold buffers of the final netlist (``make hold-report`` with this run's
instance power of 128.7 mW, to which sign-off adds 42 mW for the SRAMs):

.. code-block:: text

   4454 hold buffers among 89353 cells (5.0%)
   endpoint group                  buffers  area um2  power mW   share
   SRAM inputs                         349      28.5     0.108   0.08%
   scan shift                         2934     222.8     0.518   0.40%
   crossings and synchronizers           7       0.5     0.000   0.00%
   ports                               419      40.5     0.146   0.11%
   lane flop to flop                    87       6.8     0.021   0.02%
   other flop to flop                  658      55.6     0.072   0.06%
   total                              4454     354.7     0.865   0.67%

Not run here: the release bars, the hand-off views and their checks, and CI.
The release notes give those runs.
