Hold on the routed wires, and the margin before routing
=======================================================

With the SLVT tree (run 20) the grade still missed hold by up to 6.0 ps at FF on key stream inputs that the
flow had met at global route: routing moved the clock and port wires. The flow's own report after routing
showed the same miss, so the cause is the estimate, not the timer.

The ECO stage
-------------

``flow/eco_hold.tcl`` runs at the end of the detailed route hook when the grade sets ``ECO_HOLD_MARGIN``. It
extracts the routed wires with the kit's rules, reads the SPEF for each corner, reads the constraints again so
that the port budgets count from the routed tree's mean arrival, and repairs hold to ``ECO_HOLD_MARGIN`` (4 ps)
while keeping 2 ps of setup. Every cell that was placed before stays locked while the new buffers are
legalized; only the nets whose pins changed, or that touch an added or resized cell, lose their wires and are
routed again. On the layout of run 20's SLVT tree the stage read the worst hold end at -5.90 ps, where sign-off
read -6.01 ps on the same layout, added 85 hold buffers, routed 365 nets again with no router violation left,
and sign-off then read +2.6 ps.

Margins and trees
-----------------

All from run 19's placement unless marked as the second draw (``-random_seed 2`` in the placer's arguments),
each routed, taken through the ECO and timed by sign-off (``--only slack``, own ``--out``). Overflow is the
router's count of gcell edges over the adjusted capacity after the last route of the stage, each one track
over.

.. list-table::
   :header-rows: 1

   * - variant
     - hold margin before routing
     - setup, SS
     - hold, FF
     - hold buffers (scan shift)
     - cells
     - SLVT share
     - overflow
   * - SLVT tree, ECO
     - 15 ps
     - +4.1 ps
     - +2.6 ps
     - 3,920 (2,739)
     - 89,182
     - 19.4%
     - 0
   * - SLVT tree, ECO
     - 8 ps
     - +6.0 ps
     - +2.6 ps
     - 2,130 (946)
     - 87,589
     - 21.3%
     - 3 edges
   * - SLVT tree, ECO (the grade's flow)
     - 5 ps
     - +7.6 ps
     - +2.4 ps
     - 2,068 (947)
     - 87,359
     - 16.5%
     - 0 (1 edge after the design-rule repair)
   * - the grade's flow, second draw
     - 5 ps
     - +2.6 ps
     - +6.1 ps
     - 2,148 (918)
     - 87,867
     - 18.7%
     - 5 edges
   * - LVT tree, ECO
     - 5 ps
     - +3.5 ps
     - +7.2 ps
     - 2,084
     - 87,343
     - 17.3%
     - 1 edge
   * - LVT tree, ECO, second draw
     - 5 ps
     - -15.2 ps (42 ends)
     - -2.2 ps (10 ends)
     - 2,337
     - 88,717
     - 20.9%
     - 1 edge

At a 15 ps margin the repairs before routing padded the key stream inputs beyond what sign-off needs (up to
16 ps of hold left at FF on the input with 4.1 ps of setup at SS), and nearly every scan shift hop between
two clock gates got a hold buffer. Below 15 ps the ECO took up what routing moved. The worst setup end is a
key stream input in every variant: its window between hold at FF and setup at SS is what the port budgets
leave after the derated insertion delay (run 19).

With LVT clock buffers the second draw built a tree of 283.5 ps at SS and missed setup by 15.2 ps; the SLVT
tree closed both draws.

Overflow
--------

With the grade's flow the default draw ends global routing without overflow (one edge over after the
design-rule repair, none after the next routes); the second draw ends with five edges one track over, at x 148 to 186 µm,
y 80 to 115 µm: the corridor where the two lanes meet the MAC combiner and the bank array, the place of 1.0's
second-draw overflow (run 15). The other variants left up to three edges, there or at the north edge under the
AHB pins (y 182 to 184 µm). The router then routed every variant with no violation. None of the changes tried
here moved cells out of the corridor, and the trials of run 15 (lower target density, lane room below the
twiddle tables, a wider lane zone) had moved 1.0's overflow without clearing it, so the second draw's miss is
listed in ``signoff/pending`` with its cause.

Decided
-------

The grade's flow (``flow/grade_1600.mk``): SLVT clock buffers, 5 ps of hold margin before routing and the hold
ECO with 4 ps. Both placer draws close timing at 625 ps with it; the default draw, which the flow takes, ends
global routing without overflow, and the second draw's overflow is listed.
