Hold buffers by cause, and the placer's default draw
====================================================

Run 14 signed off with 7,645 hold buffers, 8.3% of its cells, and reached
zero global-route overflow only on the placer's second draw. The hold
buffers were sorted by the endpoints that they delay (``make hold-report``, which
follows each buffer's fanout through gates to the first register, macro or
port), and the two large groups were fixed at their cause. The placer now takes
its default draw.

Hold buffers of run 14
----------------------

Power is each group's share of the cells' workload power in run 14's
sign-off run (the instance power of the ``power`` check, 129.0 mW, to which
sign-off adds 42 mW for the SRAMs at 3 mW each).

.. list-table::
   :header-rows: 1

   * - endpoint group
     - buffers
     - area (µm²)
     - power (mW)
     - share of power
   * - SRAM inputs
     - 1,444
     - 119.7
     - 0.465
     - 0.36%
   * - scan shift (SI pins)
     - 5,392
     - 415.5
     - 0.777
     - 0.60%
   * - crossings and synchronizers
     - 0
     - 0
     - 0
     - 0
   * - ports
     - 341
     - 31.7
     - 0.109
     - 0.08%
   * - lane flop to flop
     - 133
     - 10.9
     - 0.036
     - 0.03%
   * - other flop to flop
     - 335
     - 28.0
     - 0.029
     - 0.02%
   * - total
     - 7,645
     - 605.7
     - 1.416
     - 1.10%

Hold buffers cost little power, because most sit on scan paths that toggle
only in shift. Their cost is cells and wires in the lane zone and the pin
channels, where routing is tightest.

Causes
------

- Scan shift. Chains were stitched in 2 µm bands by location, with no
  regard for the clock gate behind each flop. Every shift hop of
  run 14 was sorted by where its two flops sit in the clock tree. A hop between flops
  behind different clock gates needed 0.89 hold buffers on average (4,148
  hops, 3,674 buffers), a hop between two leaves of one gate 0.36 (3,078
  hops, 1,104 buffers), and a hop on one leaf 0.06 (8,189 hops, 495
  buffers). The skew between gated branches, not the shift path itself,
  made the misses.
- SRAM inputs. The macros need 50 ps of hold at every input in their
  timing view. Their clock pins were hung at leaf depth, so they were
  clocked with the flops that write them, and each input needed its 50 ps
  plus the 8 ps uncertainty and the flow's margin from buffers.
- Ports. Every input has a minimum delay of 0 at the mean clock arrival,
  so each one needs about one buffer. That is the interface's budget and
  stays.
- Flop to flop. Few, spread over the block, and about as many as the
  flow's 15 ps margin asks for (see below).

Fixes
-----

- Each chain is taken in nearest-neighbour order from its pin edge, and a
  hop to a flop behind another clock gate counts 10 µm on top of its
  length. The hops between gates fell from 4,148 to 1,248 and the chains
  from 68 mm to 57 mm (flop to flop, final placement).
- Each SRAM's clock buffer is fed from the net one level above the nearest
  leaf, so the macro is clocked one buffer delay ahead of the flops.
- The flow's hold margin stays at 15 ps. Every endpoint's hold
  slack was compared at the fast corner in run 14, from the router's global-route
  estimate and from sign-off's extracted parasitics. The change had a mean
  of -3.6 ps and a first percentile of -17.4 ps at SRAM inputs, -1.3 and
  -10.5 ps at flop data inputs, and -0.7 and -7.5 ps at scan inputs. Only
  the scan inputs could take a smaller margin, and the repair step has one
  margin for every endpoint.
- The 8 ps hold uncertainty and every derate stay as they were.

Hold buffers after the fixes (run 15, same netlist, first draw):

.. list-table::
   :header-rows: 1

   * - endpoint group
     - run 14
     - run 15
   * - SRAM inputs
     - 1,444
     - 349
   * - scan shift
     - 5,392
     - 2,934
   * - crossings and synchronizers
     - 0
     - 7
   * - ports
     - 341
     - 419
   * - lane flop to flop
     - 133
     - 87
   * - other flop to flop
     - 335
     - 658
   * - total
     - 7,645
     - 4,454

Area went from 605.7 µm² to 354.7 µm², and workload power from 1.416 mW
to 0.865 mW of the cells' power (the power of the same layout in run 16's
sign-off run, ``make hold-report``). The flop-to-flop and port groups moved
with the placement, which is a new draw. The SRAM read paths gain the time that the inputs lose, and the
worst setup path did not move (``key_data`` into the key ingress).

Global routing on both draws
----------------------------

All trials are global route on the netlist of run 14 (the RTL did not
change), with figures at the end of the stage. Overflow is in gcell edges
over the adjusted capacity, after the 30 congestion passes of the first
route and at the end of the stage's reroutes.

.. list-table::
   :header-rows: 1

   * - trial
     - draw
     - overflow
     - setup WNS (ps)
     - hold buffers
     - wire (m)
   * - run 14 flow
     - first
     - 7, 3
     - +22.7
     - 7,655
     - 0.989
   * - chain order
     - first
     - 3, 1
     - +20.5
     - 5,961
     - 0.980
   * - chain order and SRAM clock (kept)
     - first
     - 0, 0
     - +22.4
     - 4,454
     - 0.970
   * - the same
     - second
     - 4, 1
     - +11.3
     - 4,087
     - 0.973
   * - placer density 0.60
     - first
     - 2, 1
     - +19.7
     - 3,972
     - 0.987
   * - placer density 0.60
     - second
     - 8, 5
     - +17.5
     - 4,123
     - 0.977
   * - lane regions take the rows below the twiddle tables
     - first
     - 34, 8
     - +24.0
     - 5,611
     - 1.002
   * - the same
     - second
     - 13, 3
     - +21.4
     - 3,969
     - 1.000
   * - strips and pin channels 12 µm wide, lane zone 10 µm wider
     - first
     - 1, 1
     - +18.4
     - 4,082
     - 1.028
   * - the same
     - second
     - 2, 2
     - +15.4
     - 4,491
     - 1.067

With the two fixes the default draw ends global routing with no overflow
at any step, and the flow takes it. The second draw still ends with one
edge one track over the adjusted capacity, at (100.3, 101.5) µm, where
lane 0's cells meet the corridor's traffic from the scratch channel. The
lanes' own cells fill 67% of the lane zone after placement (73% with
repair, clock and hold buffers), above the placer's target of 65%, and
every edge over capacity in these trials lay in the lane zone next to the
corridor or in the corridor's west part. The three attempts at that cause
(a lower target density, more room for the lanes below the twiddle
tables, and a lane zone widened by narrower strips and channels) moved the
overflow but did not clear it, and none was kept. The second draw is
listed in the pending list with its figure.

Flow figures
------------

.. list-table::
   :header-rows: 1

   * - figure
     - run 14
     - run 15
   * - global-route overflow, end of stage
     - 0 (second draw)
     - 0 (default draw)
   * - hold buffers
     - 7,645
     - 4,454
   * - setup and hold slack, flow final report
     - +26.1 ps, +6.7 ps
     - +20.9 ps, +6.6 ps
   * - router violations
     - 0
     - 0
   * - design area at global route
     - 33,559 µm²
     - 33,296 µm²

Trials with the placer's target density raised to 0.70 and 0.72, so that it
lies above the lanes' fill, ended with 4 and 2 edges over on the default
draw and 3 and 6 on the second, and were not kept either.

Sign-off
--------

The whole run on this layout (05:41 to 06:17, eight cores, working tree of
commit 46bda93 with the testbench of aef80bf) passed every check but
``record``, whose wire length was recorded from run 14.

.. code-block:: text

   PASS  slack        42 of 42 items passed, 357 s
   PASS  gatesim      24 of 24 items passed, 1660 s
   PASS  mutants      2 of 2 items passed, 2110 s
   FAIL  record       19 of 20 items passed, 0 s
           fail wire_length_um: 7.88e+05, recorded as 8.3378e+05 (within 1.67e+04)

.. list-table::
   :header-rows: 1

   * - figure
     - run 14
     - run 15
   * - setup slack, SS
     - +29.6 ps (``key_data`` input)
     - +28.9 ps (``key_data[45]`` input)
   * - hold slack, FF
     - +7.4 ps (SRAM ``wd_in``)
     - +6.7 ps (``scan_in[4]`` into the first flop of chain 4)
   * - placed cells
     - 92,496
     - 89,339
   * - cell area
     - 15,036 µm²
     - 14,782 µm²
   * - wire
     - 0.834 m
     - 0.788 m
   * - power at the workload
     - 171.0 mW
     - 170.7 mW
   * - clock latency and skew, SS
     - 288 ps, 32.6 ps
     - 282 ps, 24.8 ps
   * - static IR drop, worst rail
     - 1.20%
     - 1.26%

The hold margin moved from the SRAM inputs, which now have more in hand,
to a scan input port. Setup kept its path and lost 0.7 ps. The clean
checkout run that follows records the new figures.
