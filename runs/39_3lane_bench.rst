Three-lane derivative: first synthesis, bench, coverage and mutants
===================================================================

The derivative ``ilex_epu_3lane`` is ECO 1's RTL and testbench at LANES = 3, built by make as a copy under
``build/3lane``. Its first synthesis at 680 ps with the released settings, and its bench, coverage and mutant
checks, were run from the working tree between ``390621f`` and ``c51725e``.

First synthesis
---------------

.. code-block:: text

   make synth LANES=3
   106637 cells, 21557 of them registers, area 38399.2; the clock of 680 ps is met with 4 ps to spare

.. list-table::
   :header-rows: 1

   * - instance
     - cells
   * - ``g_lane[0].u_lane``, ``g_lane[1].u_lane``
     - 32,163 and 32,134
   * - ``g_lane[2].u_lane``
     - 27,949
   * - ``u_bank_array``
     - 4,686
   * - the rest
     - 9,705

The count is above the plan's trigger of 105,000 for a lane partition and below the 110,000 synthesized cells
that sign-off fits in one level, so the derivative stays flat (design review, row T3).

Lane 2's dead MAC logic
-----------------------

Lane 2 never does MAC, since the sequencer starts it in lanes 0 and 1 only, but synthesis keeps every register,
so lane 2 kept its MAC tags, digit buffers, prefetch and the sequencer's MAC start and stop bits for it, 118
registers that never leave their reset value, and the operand multiplexers behind them. ``lanes3/lanes3.patch``
builds a lane numbered 2 or higher without that logic. The released sources are not touched, and the same
patched source at two lanes synthesizes to ECO 1's figures (76,304 cells, 16,779 registers).

.. list-table::
   :header-rows: 1

   * - synthesis
     - cells
     - registers
     - area (µm², macros at their Liberty area)
   * - without the patch
     - 106,637
     - 21,557
     - 38,399.2
   * - with it
     - 106,639
     - 21,439
     - 38,342.7

Lanes 0 and 1 mapped a little differently (32,384 and 32,442 cells), which is why the total did not fall. The
equivalence check of the patched synthesis against the patched RTL passed (``make equiv LANES=3``).

Bench, coverage and mutants
---------------------------

.. code-block:: text

   signoff run signoff/ilex_epu_3lane.toml -j 4 --only lock,design,bench --out build/signoff/3lane_bench
   PASS  lock         3 of 3 items passed
   PASS  design       14 of 14 items passed
   PASS  bench        16 of 16 items passed
   figures: bench_cycles_per_product=10568 bench_latency_cycles=14783
   PASS  coverage     3 of 3 items passed, 146 s
   PASS  mutants      2 of 2 items passed, 754 s

Every released run applies at three lanes and passes, and so do ECO 1's stop tests. Coverage is 98.66% of
lines and 98.00% of branches, short in the same places as at two lanes. Of the mutants, 29 of 30 over all modules
and 19 of 20 in control logic were caught, with 5 and 2 proved equivalent. The two survivors are:

- lane 2's scratch read-register clock gate stuck open, which no port can show, because every user samples that
  register exactly two cycles after its read. A copy with it open passed all runs, as one with lane 0's did.
- lane 0's prefetch valid bit losing its reset, which clears itself within 4 cycles of a reset of the specified
  16-cycle minimum, because the prefetch is held off during it.

The two-lane survivors 13, 94 and 103 are not in this draw, which changes with the lane count, but their reasons
hold at three lanes too.

Unused bank paths
-----------------

A monitor on the sequencer and the bank array showed that the twelve runs never used lane 0's writes to D1 and
D2 or lane 1's write to D3, and faults planted in each passed all twelve. ``lanes3/tb.patch`` adds the bench case
``delayed_ciphertext``, which offers each ciphertext late enough to send forward transforms there. It runs after
``test=stalls`` with seed 2, so the bench stays at twelve runs, and it fails all three faults. Nine more paths
(lane 0 with R1 and R2, lane 1 with R0, R2 and R3, lane 2 with D0, R0, R1 and R3) are never selected by the
dispatch rule and stay wired, as the plan asks. The specification lists them.

Properties the bench cannot see
-------------------------------

The bench reads nothing inside the engine, because it also runs on netlists. A copy of the RTL with every key
word three cycles later passed it. The project's three-lane probe (``make checks LANES=3``) binds into the RTL
and holds the key word's bound of 8 cycles, lane 2's gated clock through MAC and one user a bank a cycle:

.. code-block:: text

   probe workload:
   PROBE key words pass: 32768 words, 6 to 6 edges from acceptance to the accumulator (bound 8), 0 late, 0 out of order, 0 lost
   PROBE lane 2 clock pass: open in 0 of 16476 MAC cycles and in 23612 cycles outside MAC
   PROBE bank users pass: 0 bank-cycles with two or more users, of 86016 in use
   three-lane probe self-test: 0 of 3 faults not seen

The bench's ID check now requires 0x4550_5513, and a copy that reports two lanes fails it. The figures of this
record were taken before ``delayed_ciphertext`` was added. With it, design, bench, coverage and mutants gave the
same verdicts and figures.

Not run here: the bench on netlists (sign-off's gatesim), which the full sign-off run of the derivative covers.

Frozen supply pins, tried again
-------------------------------

The ``tool:`` row of ``signoff/pending`` for the supply pins that sign-off's frozen check does not read was tried
again under sign-off 1.6d: a copy of the grade's final DEF with the first shape of its ``VDD`` pin moved by
0.096 µm in x, judged with ``-D layout=`` and ``--only frozen``, passed (2 of 2 items, 193 s). The row stands,
and the hand-off footprint check stands in.
