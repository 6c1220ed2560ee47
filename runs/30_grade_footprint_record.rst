The 1.6 GHz grade signed off on release 1.0's footprint
========================================================

The grade's flow now takes release 1.0's pin placement and closes at 625 ps on it (runs 27 to 29). It was
signed off and recorded from a clean checkout: commit ``ca926d1`` in a fresh clone with an empty ``build/``:

.. code-block:: text

   make signoff GRADE=1600 SIGNOFF_FLAGS=--record SIGNOFF_CORES=8

The command first built release 1.0's layout, whose final DEF is the start of sign-off's frozen comparison.
That DEF equals release 1.1's (run 25) byte for byte, and the grade's final DEF equals run 29's ``g6``.

Result
------

.. code-block:: text

   PASS  frozen       2 of 2 items passed, 263 s
   PASS  slack        42 of 42 items passed, 286 s
   PASS  routing      6 of 6 items passed, 1015 s
   PASS  clocks       16 of 16 items passed, 1041 s
   PASS  power        4 of 4 items passed, 1336 s
   PASS  gatesim      24 of 24 items passed, 1632 s
   PASS  ir           2 of 2 items passed, 1668 s
   PASS  drc          3 of 3 items passed, 1767 s
   PASS  mutants      2 of 2 items passed, 1903 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS ilex_epu_1600: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen check compared the grade's 529 signal pins and its die and core outline with 1.0's final DEF and
found no change (``pins: 0 changes``, ``outline: 0 changes``). The run wrote the grade's figures to
``runs/signoff.csv`` in place of run 24's. Every own check of ``make checks`` passed on the layout (SLVT share
22.06%, clock gating 97.13%, scan shift through all 16 chains, the clock tree report at three corners with
229.1 ps insertion and 35.8 ps skew at SS). The command took 39 min 31 s, with the CI script running beside
it. Global routing ended without overflow (three edges after the first route and one after the design-rule
repair, none after the next routes). The hold ECO added or moved 548 cells and routed 1,066 nets again, and
the setup recovery swapped 235 port input buffers to SLVT on 124 key stream ports.

In the same clone ``make handoff`` and then ``make handoff GRADE=1600`` built and checked both grades' views,
each in under three minutes. The grade's footprint check compared its LEF with 1.0's:

.. code-block:: text

   HANDOFF FOOTPRINT: 0 of 531 reference pins differ, 0 missing, 0 added (0 moved, 0 reshaped, 0 on another layer, 0 with other shape counts, 0 with other attributes)
   HANDOFF FOOTPRINT PASS every pin and supply, the outline and the obstructions equal the reference

Before and after
----------------

Run 24 is release 1.1's grade with its own pins (commit ``1474d49``), run 26 the first layout on 1.0's pins,
which was timed by sign-off's slack check only. Overflow is the router's count of gcell edges over the
adjusted capacity after the last route of global routing.

.. list-table::
   :header-rows: 1

   * - figure
     - run 24, own pins
     - run 26, 1.0's pins
     - run 30, 1.0's pins
   * - pins against 1.0's final DEF
     - 503 of 531 moved
     - 0 moved
     - 0 moved (frozen check)
   * - setup slack at SS
     - +6.9 ps, a key stream input
     - -5.1 ps, 38 key stream inputs miss
     - +9.2 ps, ``key_data[93]``
   * - hold slack at FF
     - +3.4 ps, a key stream input
     - +2.1 ps, ``key_data[118]``
     - +2.6 ps, ``key_valid``
   * - worst register path setup at SS
     - +19.7 ps
     - not read
     - +17.0 ps
   * - mean clock insertion, ``core_clk``, SS / TT / FF
     - 220.9 / 169.9 / 142.6 ps
     - 241.8 / 187.2 / 158.0 ps
     - 229.1 / 176.6 / 148.5 ps
   * - clock skew at SS (sign-off)
     - 33.3 ps
     - not run
     - 35.7 ps
   * - port registers from the mean, SS (sign-off)
     - 16.3 ps of 31.25
     - 9.1 ps, from the slack check's facts
     - 19.7 ps of 31.25, the key stream registers ahead of it
   * - SLVT share of the final cells
     - 16.5%
     - 26.2%
     - 22.06%
   * - cells, synthesized / placed
     - 75,997 / 87,358
     - 75,997 / 87,896
     - 75,997 / 87,667
   * - hold buffers: all, on ports, at SRAM inputs, on scan shift
     - 2,081, 375, 404, 946
     - 2,508, 467, 948, 822
     - 2,506, 406, 509, 1,081
   * - power at the workload, TT
     - 181.9 mW (clock network 14.0 mW)
     - not run
     - 183.0 mW (clock network 13.8 mW)
   * - static IR drop, VDD / VSS
     - 1.20% / 1.26%
     - not run
     - 1.22% / 1.34%
   * - overflow at the end of global routing, default / second draw
     - 0 / 5 edges
     - 2 edges / not run
     - 0 / 9 edges (run 29)
   * - router violations
     - 0
     - 0
     - 0
   * - mutants caught, all / control
     - 29 of 30 / 18 of 20
     - not run
     - 29 of 30 / 18 of 20
   * - cycles per product, sustained
     - 12,724
     - 12,724
     - 12,724

On 1.0's pins the key stream enters within 18 µm of the west edge's middle instead of along the whole edge.
Held beside those pins and clocked 19.7 ps ahead of the mean at SS (11.5 ps at FF), its registers need fewer
hold buffers, and the setup recovery gives back what the remaining ones overshoot. The worst setup end is still
a key stream input, with 2.3 ps more than run 24. The worst hold end is ``key_valid``, whose register is not
behind the west clock gate and so keeps the tree's own arrival; it has 0.8 ps less than run 24's worst. The
ciphertext inputs' setup fell from 58.4 to 29.3 ps, since their registers are clocked up to 13.6 ps after the
mean. The scan shift paths took 135 hold buffers more than in run 24 and the SRAM inputs 105 more; power rose
by 1.2 mW and the VSS drop by 0.08 points. The second placer draw's overflow rose from 5 edges to 9, and it is
listed in ``signoff/pending`` with its sign-off slack (+6.1 ps setup, +3.1 ps hold, run 29).
