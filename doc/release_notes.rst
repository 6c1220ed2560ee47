Ilex-EPU release notes
======================

Release 1.4
-----------

Release 1.4 delivers revision 1 of both grades with ECO 2 on top of ECO 1.
STATUS.DONE is now set, and PRODUCT_COUNT counts a product, at the edge after
the one that takes the product's last result beat, the edge at which IDLE
rises, where before both followed one edge later. A STATUS read whose
core-side sample fell at that edge showed IDLE = 1 (and STOPPED = 1) with
DONE = 0, so a driver that waited for IDLE or STOPPED and tested DONE in the
same value missed a finished product. The constraints now bound the paths
from ``fab_clk`` to ``core_clk`` by one core period and keep 1,250 ps for the
path from ``ahb_hresetn`` alone, and sign-off times every level with them.

- ``eco/eco2.patch`` drives the sequencer's ``product_done`` from the
  recombiner's done pulse without its register, and adds to the testbench a
  check of every STATUS read and the test ``done_edge``, which follows the
  stalls run of seed 1. Both failed on revision 1 without the RTL change
  (run 44).
- ``flow/eco2.tcl`` moves the copy register's one functional load onto the
  done register's own buffer tree, adds, removes and moves no cell, and
  routes 2 nets again on each grade, with every other net held (run 44).
- Revision 0's layouts, the base of both ECOs, are built from the
  constraints that they were released with (``constraints/released/``) and
  came out byte for byte as released.
- The three-lane derivative, built from revision 1's RTL, carries the change
  too. It was laid out again and is not released (the README).

Revision 0 of both grades (``ilex_epu``, ``ilex_epu_1600``, releases 1.0 to
1.2) and revision 1 as release 1.3 delivered it (commit ``b36fcb4``) still set
DONE one edge after IDLE rises. Release 1.4 does not deliver them. A driver
of those levels reads STATUS once more after it finds IDLE or STOPPED set.

.. list-table::
   :header-rows: 1

   * - item
     - 1.0, revision 1 (``ilex_epu_eco1``)
     - 1.6 GHz grade, revision 1 (``ilex_epu_1600_eco1``)
   * - sign-off run
     - run 46 (working tree of ``931919c``): SIGNOFF PASS with the release
       bars, 30 checks passed, ``record`` compared, nothing open
     - run 47 (the same tree): SIGNOFF PASS with the release bars, 30 checks passed,
       ``record`` compared, nothing open
   * - frozen figures against the released layout
     - 16 cells added, 0 removed, 0 resized, 0 moved, 53 nets routed again
     - 16 cells added, 0 removed, 0 resized, 0 moved, 53 nets routed again
   * - setup and hold slack
     - +29.1 ps at SS (``key_data[45]``), +6.3 ps at FF
     - +10.2 ps at SS, +2.65 ps at FF (``key_valid``)
   * - power and drop
     - 170.7 mW, 1.14% / 1.26%
     - 183.1 mW, 1.22% / 1.34%
   * - mutants
     - 29 of 30, 18 of 20
     - 29 of 30, 18 of 20
   * - own checks
     - every one passed (``make eco-checks``, 15 of 15)
     - every one passed (``make eco-checks GRADE=1600``, 15 of 15)
   * - hand-off
     - every check passed, LEF equal to 1.0's
     - every check passed, LEF equal to 1.0's

What was run for 1.4
~~~~~~~~~~~~~~~~~~~~

- Runs 44 to 48 were made on one machine from an empty ``build/``, on the
  working tree of the commits that they name. No fresh clone ran a sign-off
  for this release; CI's script passed in a clean clone of ``627a25c``.
- The release bars were applied to revision 1 of both grades (runs 46 and
  47). Their record check compared every figure with run 37's but those that
  the narrower bound and ECO 2's synthesis moved (exceptions, excepted
  endpoints, synthesized cells and 1.0's setup slack), which a run of those
  checks alone recorded first (run 44).
- Revision 0 of both grades was not signed off again under the narrower
  bound: its layouts were rebuilt byte for byte, and only sign-off's slack
  check ran on them (run 49: 42 of 42 items on each grade).
- Runs 46 and 47 overlapped for 36 minutes, and run 46 with the end of the
  derivative's run 48, so that all three ended within the session.
- ``make eco-equiv-synth`` ends inconclusive and is listed in
  ``signoff/pending``; sign-off's equiv check and ``make eco-equiv-layout``
  prove the netlist.

Release 1.3
-----------

Release 1.3 adds revision 1 of both grades, made by ECO 1 on their released
layouts. STATUS bit 4, STOPPED, tells the driver that the engine has stopped:
once the host has written RUN = 0 and read STOPPED = 1, every table command up
to its next write of RUN = 1 ends with OKAY, whatever the streams offer. ID
bits 7:4 give the revision (1) beside LANES in bits 3:0. Revision-0 software
that took LANES from bits 7:0 must mask bits 3:0.

- The released RTL, testbench, constraints, flow and configurations are
  unchanged, and both released layouts build byte for byte as in release 1.2.
- ``eco/eco1.patch`` changes the RTL (three modules and the top) and the
  testbench (ID and STATUS checks and four stop tests); make applies it to a
  copy in ``build/eco1``, which is synthesized once as the reference of both
  ECO'd netlists.
- ``flow/eco1.tcl`` adds 16 gates to each released routed database, moves no
  cell and routes 51 nets again: only those whose pins change. Every other
  net is held while the router runs, and blockages keep the new wires off the
  clock wires (run 36). Each ECO level has its own sign-off configuration
  with the released grade's limits, a ``[frozen]`` table against the
  released layout and the ECO's targets as goals.
- The interface was corrected where the ECO's review found faults of the
  released text (the design review, section ECO 1 review).

.. list-table::
   :header-rows: 1

   * - item
     - 1.0 with ECO 1 (``ilex_epu_eco1``)
     - 1.6 GHz grade with ECO 1 (``ilex_epu_1600_eco1``)
   * - sign-off run
     - run 37 (commit ``7dafdb6``): SIGNOFF PASS, 29 checks passed, recorded
     - run 37: SIGNOFF PASS, 29 checks passed, recorded
   * - release run
     - run 38 (commit ``b36fcb4``): SIGNOFF PASS with the release bars, 30
       checks passed (``record`` compared with run 37), nothing open; every
       own check passed
     - run 38: the same, 30 checks passed, nothing open; every own check
       passed
   * - frozen figures
     - 16 cells added, 0 removed, 0 resized, 0 moved, 51 nets routed again
     - 16 cells added, 0 removed, 0 resized, 0 moved, 51 nets routed again
   * - setup and hold slack
     - +28.2 ps at SS, +6.3 ps at FF
     - +10.2 ps at SS, +2.65 ps at FF (``key_valid``)
   * - power and drop
     - 170.7 mW, 1.14% / 1.26%
     - 183.1 mW, 1.22% / 1.34%
   * - hand-off
     - every check passed, LEF equal to 1.0's (run 37)
     - every check passed, LEF equal to 1.0's (run 37)

Both released levels passed the release bars again for this release, with
their records compared: 1.0's in run 34 (29 checks passed) and the grade's in
run 35 (30 checks passed), each with every own check passing.

Runs 33 and 34 had recorded and released 1.0's ECO level with an earlier
script, under which the router moved one untouched net on the grade (52 nets
routed again against the plan's 51); run 37 supersedes them.

Release 1.2
-----------

Release 1.2 puts the 1.6 GHz grade on release 1.0's footprint: every pin's
layer, shape and position, the supplies and the outline are 1.0's, so the
grade drops in for 1.0 at the top level with 1.0's abstract and routing.
Release 1.0 at 680 ps stays as it was released, and its final layout is the
same byte for byte. Release 1.1's grade (commit ``f7e33f3``), whose pins
stood elsewhere along their edges, is superseded.

What changed for the grade (runs 27 to 29):

- Its pin placement is 1.0's (``flow/pins_1470.tcl``, written by
  ``scripts/fixed_pins.py`` from 1.0's layout).
- The key stream's port registers, the ``key_ready`` register and the west
  clock gate are held beside the key stream pins in the west strip during
  placement.
- After the tree, the west clock gate is fed from higher in the tree and
  sized so that the key stream registers are clocked about 16 ps ahead of
  the mean at SS (``flow/key_clock.tcl``).
- The repairs keep 5 ps of setup instead of 10, the hold ECO keeps 6 ps
  instead of 4, and after the ECO the port input buffers that hold left under
  10 ps of setup take their SLVT twins (``flow/eco_setup.tcl``).
- Sign-off's frozen check compares the grade's pins and outline with 1.0's
  final DEF (``make signoff GRADE=1600`` builds 1.0's layout first), the
  hand-off check compares the grade's LEF with 1.0's, supplies included, and
  CI runs the frozen check on the grade's layout.
- A layout's netlist and constraints are copied into the flow's results only
  when their content changes, so a fresh checkout keeps the built stages.

.. list-table::
   :header-rows: 1

   * - item
     - release 1.0 (680 ps)
     - 1.6 GHz grade (625 ps)
   * - sign-off run
     - run 16 (commit ``1e71e7a``)
     - run 30 (commit ``ca926d1``): SIGNOFF PASS, 29 checks passed, the
       frozen check among them
   * - release run
     - run 31 (commit ``49f427e``): SIGNOFF PASS with the release bars, 29
       checks passed (``record`` compared with run 16), nothing open; every
       own check passed; the final DEF equals release 1.1's
     - run 31: SIGNOFF PASS with the release bars, 30 checks passed
       (``frozen`` clean, ``record`` compared with run 30), nothing open;
       every own check passed
   * - setup slack
     - +28.9 ps at SS
     - +9.2 ps at SS (``key_data[93]``)
   * - hold slack
     - +6.7 ps at FF
     - +2.6 ps at FF (``key_valid``)
   * - clock insertion and skew at SS
     - 282 ps, 24.8 ps
     - 229 ps, 35.7 ps
   * - power at the workload
     - 170.7 mW
     - 183.0 mW
   * - static IR drop, VDD / VSS
     - 1.14% / 1.26%
     - 1.22% / 1.34%
   * - SLVT share, cells, hold buffers
     - 12.2%, 89,339, 4,454
     - 22.1%, 87,667, 2,506
   * - throughput
     - 12,724 cycles per product
     - 12,724 cycles per product

What was run for 1.2
~~~~~~~~~~~~~~~~~~~~

- Runs 27 to 29 (records in ``runs/``): the grade on 1.0's pins with the port
  register region and the clock advance, the setup margin and the size of the
  advance, the ECO's hold margin and the setup recovery, each routed and
  timed by sign-off's timing check, and the second placer draw.
- Run 30: ``make signoff GRADE=1600 SIGNOFF_FLAGS=--record`` from a fresh
  clone of ``ca926d1``: SIGNOFF PASS, 29 checks passed, figures recorded,
  every own check passed (record ``runs/30_grade_footprint_record.rst``, with
  the table against runs 24 and 26). In the same clone ``make handoff`` and
  ``make handoff GRADE=1600`` built and checked both grades' views; the
  grade's LEF equals 1.0's in all 531 pins, the outline and the
  obstructions, and its Liberty views give ``key_ready`` 20.8 ps of setup at
  SS against its budget (1.1: 2.4 ps).
- Run 31, the release run, in a fresh clone of ``49f427e``: ``make signoff
  GRADE=1600 SIGNOFF_FLAGS=--release`` and ``make signoff
  SIGNOFF_FLAGS=--release`` (1.0), in that order, each SIGNOFF PASS with the
  release bars and every own check passing (record ``runs/31_release.rst``).
  The hand-off views were not built again in that clone; run 30 built and
  checked them from the same layouts.
- CI (``.ci/run``) on a clean checkout of ``3f11ef7``, with an empty ``HOME``
  and run 30 alongside, passed every step in 28 min 6 s, and on ``ef0de53``,
  alone, in 33 min 53 s.

What was not run for 1.2
~~~~~~~~~~~~~~~~~~~~~~~~

- The grade's second placer draw was taken through sign-off's timing only.
- The grade's bench leaves out the testbench's AHB-Lite access bound, as in
  1.1.
- No top with either grade's views.

Listed misses of 1.2
~~~~~~~~~~~~~~~~~~~~

- The grade's second placer draw ends global routing with nine gcell edges
  one track over the adjusted capacity (``signoff/pending``, row
  ``grt_overflow_grade_1600_second_draw``); the default draw, which the flow
  takes, ends with none.
- The grade keeps its least setup at the key stream inputs and its least hold
  at ``key_valid``, whose register is not behind the west clock gate and keeps
  the tree's own arrival.
- Sign-off's frozen check does not compare supply pins; the hand-off
  footprint check does.
- Every listed miss of 1.0 below stands for both grades.

Release 1.1
-----------

Release 1.1 adds the 1.6 GHz grade: the hard macro ``ilex_epu`` at two lanes
from release 1.0's RTL, ports, outline, supplies and neighbours, synthesized,
placed and routed for a 625 ps core clock (``GRADE=1600``). Release 1.0 at
680 ps stays as it was released: its RTL, constraints and flow give the same
layout and figures.

What changed for the grade (runs 19 to 23):

- The functional constraints take the core period from ``CORE_PERIOD_PS``
  (680 by default), with the bounds of one core period and the scan pins'
  half period; the port budgets in picoseconds are the specification's.
- A second sign-off configuration, ``signoff/ilex_epu_1600.toml``, includes
  the grade's locked limits, its own design description
  (``design_1600.json``, generated from ``design.json`` with every bench run at
  625 ps) and its own build folder; both configurations share the project's
  part (``signoff/include/project.toml``).
- The grade's flow (``flow/grade_1600.mk``): a clock tree of SLVT buffers
  (mean insertion at SS 259 to 222 ps), 5 ps of hold margin before routing
  instead of 15, a hold ECO on the routed database with 4 ps
  (``flow/eco_hold.tcl``), and SLVT output port buffers.
- The documents' layout picture shows the macros' outlines and each unit's
  cells, without routing (``scripts/unit_picture.tcl``), for both grades.

.. list-table::
   :header-rows: 1

   * - item
     - release 1.0 (680 ps)
     - 1.6 GHz grade (625 ps)
   * - sign-off run
     - run 16 (commit ``1e71e7a``)
     - run 24 (commit ``1474d49``)
   * - release run
     - run 25 (commit ``f7e33f3``): SIGNOFF PASS with the release bars, 29
       checks passed (``record`` compared with run 16), nothing open; every own
       check and every hand-off check passed; the final DEF equals run 18's
     - run 25: SIGNOFF PASS with the release bars, 29
       checks passed (``record`` compared with run 24), nothing open; every
       own check and every hand-off check passed
   * - setup slack
     - +28.9 ps at SS
     - +6.9 ps at SS (a key stream input)
   * - hold slack
     - +6.7 ps at FF
     - +3.4 ps at FF (a key stream input)
   * - clock insertion and skew at SS
     - 282 ps, 24.8 ps
     - 221 ps, 33.3 ps
   * - power at the workload
     - 170.7 mW
     - 181.9 mW
   * - static IR drop, VDD / VSS
     - 1.14% / 1.26%
     - 1.20% / 1.26%
   * - SLVT share, cells, hold buffers
     - 12.2%, 89,339, 4,454
     - 16.5%, 87,358, 2,081
   * - throughput
     - 12,724 cycles per product
     - 12,724 cycles per product

What was run for 1.1
~~~~~~~~~~~~~~~~~~~~

- Runs 19 to 21 and 23 (records in ``runs/``): the grade on 1.0's flow, three
  clock trees, the hold ECO and the hold margin, both placer draws, and the
  output buffers, each routed and timed by sign-off's timing check; run 23
  also built and checked the grade's hand-off views.
- Run 22: the grade's first clean-checkout sign-off, before the output
  buffers (superseded by run 24).
- Run 24: ``make signoff GRADE=1600 SIGNOFF_FLAGS=--record`` from a fresh
  clone of ``1474d49``: SIGNOFF PASS, 28 checks passed, figures recorded,
  every own check passed (record ``runs/24_grade_record.rst``, with the
  table against 1.0).
- Run 25, the release run, in a fresh clone of the release commit
  ``f7e33f3``: ``make signoff GRADE=1600 SIGNOFF_FLAGS=--release``, ``make
  handoff GRADE=1600``, ``make signoff SIGNOFF_FLAGS=--release`` (1.0) and
  ``make handoff``, in that order (record ``runs/25_release.rst``).
- CI (``.ci/run``) on a clean checkout, see CI for 1.1 below.

CI for 1.1
~~~~~~~~~~

``.ci/run`` on a clean checkout of ``823f5c1`` (the release commit with
documents after it), with an empty ``HOME``, passed every step, 1.0's and
the grade's, in 27 min 57 s, from 14:23:48 to 14:51:45, while run 25's
sign-off of 1.0 ran alongside on eight cores. On ``3f3f984``, after run 26's
records, it passed again, alone, in 30 min 28 s, from 15:20:34 to 15:51:02.

What was not run for 1.1
~~~~~~~~~~~~~~~~~~~~~~~~

- The grade's bench leaves out the testbench's bound on the length of an
  AHB-Lite access to a core register, which it judges only at the nominal
  680 ps (the verification notes, section The 1.6 GHz grade).
- The second placer draw of the grade was taken through sign-off's timing
  only, not through the whole sign-off.
- No top with the grade's views, as for 1.0.

Listed misses of 1.1
~~~~~~~~~~~~~~~~~~~~

- The grade's LEF pins are 1.0's pins on the same edges and layers, but 503
  of 531 stand at other positions, because the pin placer follows each
  grade's placement (``signoff/pending``, row ``grade_1600_pin_positions``).
  The grade is no drop-in replacement for 1.0 at the pin level; a top takes
  the pin table of the grade's own views. One layout of the grade on 1.0's
  pin placement missed setup by 5.1 ps and put 26.2% of its cells on SLVT
  (run 26, after the release).
- The grade's second placer draw ends global routing with five gcell edges
  one track over the adjusted capacity (``signoff/pending``, row
  ``grt_overflow_grade_1600_second_draw``), as 1.0's second draw ends with one;
  the default draw, which the flow takes, ends with none in both grades.
- The grade keeps its least slack at the key stream inputs: the window that
  the port budgets leave once the derated clock insertion is paid (run 19).
- The grade's Liberty views give ``key_ready`` 2.4 ps of setup at SS against
  its budget, counted from the reference register's early arrival, where
  sign-off's timer gives 32.2 ps (run 23, and the own-check notes, section
  Hand-off views).
- Every listed miss of 1.0 below stands for both grades.

Release 1.0
-----------

Release 1.0 is the hard macro ``ilex_epu`` at two lanes, built from the
release commit ``f36a69d``. The commits after the sign-off run's commit
``1e71e7a`` up to it changed documents, the hand-off Makefile rules and the
hand-off timing check, the own checks, and the testbench, whose scratch
model gained the check that catches mutant 95. They did not change the RTL,
the constraints or the flow. The layout is the one of runs 15 to 18, which
came out the same each time.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - sign-off run
     - run 16, ``make signoff`` from a fresh clone of ``1e71e7a`` with an
       empty ``build/``: SIGNOFF PASS, 28 checks passed, the rest not
       applicable, figures written to ``runs/signoff.csv``
   * - release run
     - run 18, ``make signoff SIGNOFF_FLAGS=--release`` from a fresh clone
       of ``f36a69d``: SIGNOFF PASS with the release bars, 29 checks passed
       (``record`` compared with run 16), nothing open
   * - hand-off views
     - ``make handoff`` in run 18's clone, every view built and every check
       and self-test passed (the Ilex-EPU own checks, section Hand-off
       views)
   * - outline
     - 281.88 × 187.92 µm, pins on M4 (west and east) and M5 (north and
       south), supplies on M9
   * - core clock
     - 680 ps, setup slack +28.9 ps at SS, hold slack +6.7 ps at FF
   * - throughput
     - 12,724 cycles per external product sustained, 14,785 for one
   * - power
     - 170.7 mW at the workload, 99.4 mW of it in the SRAMs (an estimate)
   * - static IR drop
     - 1.14% on VDD, 1.26% on VSS
   * - cells
     - 76,064 synthesized, 89,339 placed after clock tree and repair

What was run
------------

- Run 16: synthesis, the layout and every sign-off check in both modes at
  SS, TT and FF, then ``make checks``, from a clean checkout (record
  ``runs/16_clean_signoff.rst``).
- ``make handoff`` on the same layout: GDS, LEF, netlist, scan chain order,
  SPEF, Liberty and standalone SDCs at SS, TT and FF, the model, and the
  checks of pins, timing models and constraints with their self-tests.
- CI (``.ci/run``) on a clean checkout, see CI below.
- Run 17, a first release run on ``9c32d1e`` with the same result, before
  the testbench gained the clock stop check.
- Run 18, the release run: the same rebuild and sign-off with the release
  bars, ``make checks`` and ``make handoff`` from a clean checkout of the
  release commit.

What was not run
----------------

- No top-level placement of the abstract, no flat timing of the block in
  the engine column, and no DRC or LVS of the hand-off GDS and LEF outside
  sign-off's own checks of the block's GDS.
- No timing model of the ``shift`` mode. Scan shift must be timed flat at
  the top.
- The SRAM macros have typical-only timing views and no layout of their
  own. Their timing and power figures are estimates, and sign-off takes
  them as black boxes with their LEF pins.
- No power figure of the idle engine. That the lanes' data clocks stop is
  checked only in the four cycles after a forward transform, where it shows
  at the scratch's write data.

Listed misses
-------------

- Global routing on the placer's second random draw ends with one gcell
  edge one track over the adjusted capacity (``signoff/pending``, row
  ``grt_overflow_second_draw``). The flow takes the default draw, which
  ends with none. Three attempts at the cause are in run 15.
- Three mutants survive the testbench: 13, 94 and 103. The verification
  notes give the reason for each.
- The hand-off Liberty views leave out the reset release into
  ``key_ready``, ``ct_tready`` and ``res_tvalid`` and the paths between the
  two clocks, which sign-off times flat. ``key_ready`` has up to 4.7 ps less
  hold flat than in the model at SS and TT, and the same at FF. The
  integration notes give the figures.
- The hand-off SPEF is the place-and-route tool's extraction, not
  sign-off's, and gave 5 ps less setup slack at SS on run 14's layout.
- The fixed formats of the specification bound the result's error at about
  2^61 for random keys.
- The locked limits state 170,000 planned cells against the requirements'
  85,000. No row can stand for it, since the size check passes.

CI
--

``.ci/run`` on a clean checkout of ``2a7d3e3`` passed every step (the test
command, synthesis and its equivalence check, the layout, the flow's
figures against the pending list, the routed netlist's equivalence check,
the early check and the floorplan check) in 18 min 20 s, from 07:15:19 to
07:33:39, with no other long run alongside.

Release run
-----------

Run 18 (record ``runs/18_release.rst``) rebuilt synthesis and the layout
from a fresh clone of ``f36a69d``, the release commit, and ran sign-off
with ``--release``: SIGNOFF PASS, 29 checks passed and 5 not applicable
(frozen, antenna, rebuilt, levels, faults), nothing open, and ``record``
equal to run 16's figures. The mutant check caught 29 of 30 over all
modules and 18 of 20 in control logic. Every own check passed. ``make
handoff`` in the same clone then built every view and passed every check
and self-test. The final DEF equals that of runs 15 to 17. The commits
after ``f36a69d`` add the run records and these notes.
