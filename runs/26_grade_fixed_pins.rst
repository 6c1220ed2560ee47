The grade on release 1.0's pins
===============================

Release 1.1's grade has 1.0's pins on the same edges and layers, but 503 of its 531 LEF pins at other
positions (run 25): the flow's pin placer places each pin within its edge region from the grade's own
placement. This run tried the grade with 1.0's pin placement as its footprint.

``scripts/fixed_pins.py`` keeps the ``place_pin`` commands that 1.0's io placement stage writes and checks
that every pin is placed once; its output is ``flow/pins_1470.tcl`` (``make grade-pins`` writes it again,
``make grade-pins-check`` compares it with 1.0's built layout and fails on a copy with one pin moved). The
grade's layout was built from synthesis with ``FOOTPRINT_TCL`` set to that file (the working tree of commit
``8120927`` with that line added to ``flow/grade_1600.mk``, which was not committed in that form). The io placement stage then found no pin left to place, and the final DEF's
pins stand exactly at 1.0's positions.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1's grade (run 24)
     - on 1.0's pins
   * - setup slack at SS (sign-off timing)
     - +6.9 ps
     - -5.1 ps, 38 key stream inputs miss
   * - hold slack at FF
     - +3.4 ps
     - +2.1 ps
   * - mean clock insertion at SS
     - 220.9 ps
     - 241.8 ps
   * - SLVT share of the final cells
     - 16.5%
     - 26.2%, over the 25% cap
   * - hold buffers (on ports), cells
     - 2,081 (375), 87,358
     - 2,508 (467), 87,896
   * - overflow at the end of global routing
     - 0
     - 2 edges

With 1.0's pins the placement came out otherwise: the tree was 21 ps longer at SS, the repairs spent SLVT
over the cap, and the key stream inputs, whose window is the grade's narrowest, missed setup. One placement
is no study of the cause, and no second attempt fitted in the time left for this release.

Decided
-------

The grade keeps its own pin placement in release 1.1, and the difference stays listed in ``signoff/pending``
(row ``grade_1600_pin_positions``). ``flow/pins_1470.tcl`` and its generator stay in the repository, so that
this run can be repeated with ``FOOTPRINT_TCL`` set.
