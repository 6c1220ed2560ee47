The 1.6 GHz grade on release 1.0's flow
=======================================

The grade's first layout: release 1.0's RTL, constraints and flow, with only the core clock at 625 ps
(``GRADE=1600``, commit ``a9be035``; synthesis at 625 ps, the flow unchanged). It tells where the time goes
before anything is changed for the grade.

Commands: ``make layout GRADE=1600``, then ``signoff run signoff/ilex_epu_1600.toml -j 8 --only
slack,clocks,electrical --out build/signoff/a0_1600`` and ``scripts/port_timing.py build/signoff/a0_1600``.

Result
------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (run 18, 680 ps)
     - grade on 1.0's flow (625 ps)
   * - synthesized cells
     - 76,078
     - 76,011 (synthesis estimated a 16 ps miss at 625 ps)
   * - worst setup slack, SS
     - +28.9 ps, ``key_data[45]``
     - +12.0 ps, ``key_data[118]``
   * - worst hold slack
     - +6.7 ps at FF
     - -5.2 ps at FF, ``key_data[77]``; 15 ends miss at FF, 1 at SS
   * - mean clock insertion, SS
     - 282.4 ps
     - 259.3 ps
   * - hold buffers
     - 4,454 (419 on ports)
     - 3,787 (324 on ports)
   * - SLVT share
     - 12.2%
     - 24.2%
   * - global-route overflow
     - 0
     - 0
   * - clocks and electrical checks
     - pass
     - pass

Register-to-register paths closed at 625 ps on the flow's own repair: every miss is at a port, and every port
miss is on the key stream input. The SLVT share came within 0.8 points of the 25% cap.

Where the key stream inputs lose their time
-------------------------------------------

The 1.0 path report of ``key_data[45]`` shows its capture register clocked at 263 ps and the reference register
of the port budget at 304 ps. Those are the early and the late arrival: sign-off times the budget's reference
with the late derate and the capture register with the early one, and the reference launches nothing, so no
common part of the two clock paths is credited. Midway between early and late, as sign-off's clock facts give
them, the capture register of ``key_data[45]`` sat 1.8 ps *after* the mean of 282.4 ps, and the 130 key stream
registers lay between 6.1 ps before and 2.4 ps after it. The 41 ps are the derates, not the leaves.

The same derates act the other way on hold: the reference early, the capture register late. With a minimum
input delay of 0, an input path then needs about a tenth of the insertion delay (about 17 ps at FF in 1.0),
8 ps of hold uncertainty and the flop's hold time (about 5 ps), some 30 ps at FF, of which the port wire and the
input buffer give about 18. The repair before routing kept 15 ps more in hand, so ``key_data[45]`` got three hold
buffers (78 ps of its 133 ps path at SS), and at 625 ps those would leave it short.

On the grade's layout the same inputs were squeezed from both sides: setup at SS had 12 ps left with two hold
buffers on the path, and hold at FF missed by up to 5.2 ps where the repair before routing had met it, because
routing moved the clock and port wires.

Decided
-------

Two causes, each with its fix in the next runs: the derated insertion delay (a shorter tree, run 20), and
hold repaired against estimated wires with a blanket 15 ps margin (a hold ECO on the routed wires and a smaller
margin before routing, run 21).
