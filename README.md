# Ilex-EPU

Ilex-EPU is the split-FFT external-product engine of an FHE accelerator, built
as a flat ASAP7 hard macro, `ilex_epu`, for a 680 ps core clock. It takes a TFHE
ciphertext of two 1,024-coefficient polynomials on an AXI4-Stream, decomposes
every coefficient into two signed 12-bit digits, transforms the four digit
polynomials with 512-point negacyclic fixed-point FFTs, multiplies them by the
key's precomputed half-spectra as they stream in, transforms the results back
and recombines the two halves into 64-bit coefficients. Two FFT lanes and 14
SRAM macros do the work. A 32-bit AHB-Lite slave on its own clock carries
configuration and table loads.

It comes in two grades with the same RTL and footprint (ports, pins,
supplies and outline): release 1.0 with the core clock at 680 ps (1.47 GHz),
and the 1.6 GHz grade at 625 ps, which is that RTL synthesized, placed and
routed for the faster clock on 1.0's pin placement (`GRADE=1600`), so that it
drops in for 1.0 at the top level.

Release 1.3 adds revision 1 of both grades: ECO 1 on their released layouts
gives the host STATUS.STOPPED, a status bit that says that the engine has
stopped and will start no product until RUN is set again, so a table load
needs no retries, and puts the revision in ID bits 7:4 (the interface,
sections Registers and Tables). The released RTL, testbench, constraints and
flow are unchanged. The ECO is a patch of the RTL and testbench
(`eco/eco1.patch`, applied by make to a copy under `build/eco1`) and a script
on each grade's routed database (`flow/eco1.tcl`), which adds 16 gates beside
the logic that they join, moves no cell and routes 51 nets again.

The three-lane derivative `ilex_epu_3lane` is revision 1 at `LANES = 3` on a
floorplan of its own, built with `LANES=3` (section Three-lane derivative
below). It has been through its first full pass and is not signed off.

![Placement of release 1.0: the 14 SRAM outlines and each unit's cells, without routing](doc/layout.png)

The picture shows release 1.0's final placement without routing: the SRAM
macros' outlines with their names, and the cells of each unit in the colour
of the legend (`scripts/unit_picture.tcl`). The grade's placement is in
`doc/layout_1600.png`.

**Status: release 1.3. Revision 1 of both grades (ECO 1) is signed off with
the release bars, and both released grades still pass them. Release 1.2, both
grades signed off at two lanes on one footprint, stands as below.**

- Release run of ECO 1 (run 38, commit `b36fcb4`, a fresh clone with an empty
  `build/`, record `runs/38_eco1_release.rst`): `make eco-signoff
  SIGNOFF_FLAGS=--release` gave SIGNOFF PASS for `ilex_epu_eco1` and for
  `ilex_epu_1600_eco1`, 30 checks passed each, with run 37's record compared
  and nothing open, and every own check of `make eco-checks` passing on both.
  `flow/eco1.tcl` changed after that commit only in how its closing layout
  check reads its report (`0277b42`); both ECO'd DEFs built with it are equal
  byte for byte to the released ones.
- ECO 1: in run 37 (commit `7dafdb6`, a fresh clone with an empty `build/`)
  both released layouts were built again, and `make eco-signoff
  SIGNOFF_FLAGS=--record` gave SIGNOFF PASS for `ilex_epu_eco1` and for
  `ilex_epu_1600_eco1`, 29 checks passed each, the frozen comparison against
  the released layout and the ECO's targets among them: 16 cells added, none
  removed, resized or moved, 51 nets routed again. Every own check of `make
  eco-checks` passed on both, and `make handoff` built and checked both
  grades' ECO'd views, whose LEFs equal 1.0's. The figures are recorded under
  `ilex_epu_eco1` and `ilex_epu_1600_eco1` in `runs/signoff.csv`. Run 32 is
  the ECO's plan, and run 36 changed its routing so that no untouched net
  moves and the new wires keep off the clock wires.
- The released levels passed the release bars again for release 1.3, with
  their records compared: 1.0's in run 34 (commit `bdaef33`) and the grade's
  in run 35 (commit `7fd45be`), each with every own check passing. Neither
  level's RTL, constraints, flow, configuration or record changed since.
- Run 33 (commit `7836622`) had recorded ECO 1 with an earlier script, under
  which the router moved one untouched net on the grade (52 nets routed again
  against 51); run 34 passed 1.0's ECO level of that script with the release
  bars. Both are superseded by run 37.
- The 1.6 GHz grade: `make signoff GRADE=1600` from a fresh clone with an
  empty `build/` (run 30, commit `ca926d1`) built release 1.0's layout, then
  synthesis at 625 ps and the grade's layout, and gave SIGNOFF PASS in both
  modes at every corner, with the outline and throughput goals. Sign-off's
  frozen check found the grade's pins and outline unchanged from 1.0's final
  layout, and every own check of `make checks` passed on the same layout. Its
  figures are recorded in `runs/signoff.csv` under `ilex_epu_1600`.
- Release 1.0 at 680 ps stays as released (runs 16 to 18): its RTL,
  constraints and flow build the same layout, byte for byte in run 30, and its
  figures are recorded under `ilex_epu`.
- The release run of 1.2 (run 31, commit `49f427e`, record
  `runs/31_release.rst`) repeated both from another fresh clone with the
  release bars: SIGNOFF PASS for the grade with 30 checks passed and for 1.0
  with 29, each with its record compared and nothing open, and every own
  check passing on both layouts. Run 30 built and checked both grades' hand-off
  views from the same layouts. The release notes (`doc/release_notes.rst`)
  say what was and was not run.
- Release 1.1's grade (release commit `f7e33f3`, runs 24 and 25) had 503 of
  its 531 pins elsewhere along their edges than 1.0's. It is superseded by
  1.2's grade and is still built from that commit.

The grade's flow differs from 1.0's in the settings of `flow/grade_1600.mk`,
each decided by the run records 19 to 29: 1.0's pin placement as its
footprint, the key stream's port registers held beside their pins and
clocked about 16 ps ahead of the mean (`flow/key_clock.tcl`), a clock tree of
SLVT buffers, 5 ps of setup margin for the repairs instead of 10, 5 ps of
hold margin before routing instead of 15, a hold ECO on the routed database
with 6 ps (`flow/eco_hold.tcl`) followed by SLVT twins for port input buffers
that hold left short of setup (`flow/eco_setup.tcl`), and SLVT output port
buffers. The RTL was frozen at the commit that made the MAC accumulator a
carry-save pair, and the outline was fixed from it; both grades share them.

Open points, each with its reason in the run records or the verification
notes:

- ECO 1 changed no port path, but sign-off counts the port budgets from the
  register nearest to the mean clock arrival. The ECO keeps its new wires off
  the clock wires, so no clock net gained 0.1 fF or more (run 36), yet on 1.0
  the mean moved by 0.012 ps and the chosen register by 0.4 ps: 1.0's setup
  slack went from +28.9 to +28.2 ps and its hold slack from +6.7 to +6.3 ps.
  The grade's rose from +9.2 to +10.2 ps and from +2.56 to +2.65 ps.
- ECO 1's bench judges the interface's three-edge bound for the race between
  a RUN clear and a first beat, not the exact edge, which the ports do not
  show. Two faults planted in the patched RTL cannot be seen at the ports,
  as the verification notes explain.
- Software of revision 0 that read LANES from ID bits 7:0 misreads a revision
  1 block and must mask bits 3:0 (the design review, finding E1).

- Global routing ends without overflow on the placer's default draw, which
  the flow takes, in both grades. The second draw ends with one gcell edge
  one track over the adjusted capacity in 1.0 and nine in the grade, most of
  them in the corridor where the lanes meet the MAC combiner and the bank
  array. The lanes fill 67% of their zone, above the placer's target, and
  three attempts at that cause did not clear it (runs 15 and 21). Both misses
  are listed in `signoff/pending`; the router leaves no violation on either
  draw, and the grade's second draw also closes timing at 625 ps (run 29).
- The grade keeps +9.2 ps of setup at SS at a key stream input and +2.6 ps
  of hold at FF at `key_valid`, whose register is not behind the clock gate
  that the flow advances: the window that the port budgets leave once the
  derated clock insertion is paid (runs 19 and 27 to 29). 1.0 keeps +28.9 ps
  and +6.7 ps.
- Sign-off's frozen check compares the signal pins and the outline but not
  the supply pins, a limit of the command listed in `signoff/pending`; the
  hand-off footprint check stands in and compares the grade's LEF with 1.0's,
  supplies included (the integration notes, section The 1.6 GHz grade).
- The grade's bench runs at 625 ps, where the testbench leaves out its bound
  on the length of an AHB-Lite access to a core register, which it judges
  only at the nominal 680 ps (the verification notes, section The 1.6 GHz
  grade).
- The SRAM inputs' timing rests on the macros' typical-only views, so their
  figures are estimates.
- The fixed formats of the specification (2x32-bit spectra for 64-bit keys)
  bound the result's error at about 2^61 for random keys, as the
  specification's Arithmetic section derives and measures. That is far above
  the noise that bootstrapping tolerates, and wider spectrum words would be
  needed to lower it.
- The sign-off limits state a planned size of 170,000 cells, twice the
  requirements' estimate of 85,000. The block has 76,064 synthesized cells at
  680 ps and 75,997 at 625 ps.
- Three mutants survive the testbench (13, 94 and 103). The verification
  notes give the reason for each.
- The hand-off Liberty views leave out the reset release into the stream
  ports and the paths between the two clocks, which sign-off times flat. The
  integration notes give their flat slacks.

## Targets and results

Each figure names the run and commit that made it: release 1.0 from the
clean-checkout sign-off run 16 (commit `1e71e7a`, record
`runs/16_clean_signoff.rst`), which the release runs 17 and 18 repeated, and
the 1.6 GHz grade from run 30 (commit `ca926d1`, record
`runs/30_grade_footprint_record.rst`). SRAM timing and power rest on the macros'
typical-only views and the specification's 3 mW per macro, so those figures
are estimates.

| target | required | release 1.0, 680 ps (run 16, `1e71e7a`) | 1.6 GHz grade, 625 ps (run 30, `ca926d1`) |
|---|---|---|---|
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed, 6 not applicable | SIGNOFF PASS, 29 checks passed (the frozen comparison with 1.0's layout among them), 5 not applicable |
| core clock | 680 ps (1.0) or 625 ps (grade) at SS, 0.63 V, 100 C, 20 ps setup and 8 ps hold uncertainty, 5% OCV (10% on the SRAMs) | setup slack +28.9 ps at SS, hold slack +6.7 ps at FF | setup slack +9.2 ps at SS, hold slack +2.6 ps at FF |
| fabric clock | 1,250 ps, asynchronous | met, 216 crossings bounded and listed | met, 216 crossings bounded and listed |
| modes | `func` and `shift` (100 MHz on both clocks) | both timed at SS, TT and FF, shift setup slack +4.49 ns | both timed at SS, TT and FF, shift setup slack +4.53 ns |
| scan | 16 chains | 16 chains stitched by location, each output gated by `scan_en`, shift simulated by `make checks` | the same |
| clock gating | throughout | 16,297 of 16,779 flops (97.13%) behind a clock gate | 16,297 of 16,779 (97.13%) |
| key stream, west | input and ready output 440 ps | budgets met from the mean clock arrival | budgets met from the mean clock arrival |
| ciphertext and result, east | input 300 ps, output 340 ps | budgets met | budgets met |
| AHB-Lite and irq, north | 690 ps of 1,250 ps | budgets met | budgets met |
| port registers | within 5% of the period or 30 ps of the mean arrival | 10.5 ps worst | 19.7 ps worst, key stream registers clocked ahead of the mean |
| outline | 3:2, fixed at RTL freeze from 63% utilization | 281.88 x 187.92 um die (52,971 um²), core 275.4 x 183.6 um, 65.9% after clock tree and repair | the same die, core and pins, 65.8% |
| layers | M1 to M7 signals, M8 and M9 power | held by sign-off's routing check | held |
| routability | global routing without overflow | 0 gcell edges over capacity at the end of global routing, 0 router violations (second draw: 1 edge, listed) | 0 edges, 0 router violations (second draw: 9 edges, listed) |
| Vt mix | SLVT on at most 25% of cells | 9.3% synthesized, 12.2% final | 9.5% synthesized, 22.1% final |
| static IR drop | at most 3% per rail, each SRAM at 3 mW | 1.14% on VDD, 1.26% on VSS, at 170.7 mW | 1.22% on VDD, 1.34% on VSS, at 183.0 mW |
| throughput | 16,000 cycles per product or fewer | 12,724 sustained, 14,785 for a single product | 12,724 sustained, 14,785 for one: 7.95 us a product against 8.65 us at 680 ps |
| size | about 85,000 cells | 76,064 synthesized, 89,339 after clock tree and repair, 4,454 of them hold buffers | 75,997 synthesized, 87,667 after clock tree and repair, 2,506 of them hold buffers |
| clock tree | plan's aim: under 300 ps insertion and 40 ps skew at SS | 282 ps insertion, 24.8 ps skew | 229 ps insertion, 35.7 ps skew |

Revision 1 of each grade is its released layout with ECO 1. The figures are
those of run 37 (commit `7dafdb6`, record `runs/37_eco1_record.rst`), against
the same targets and locked limits; the released bases keep the figures above.

| target | release 1.0 with ECO 1 (run 37) | 1.6 GHz grade with ECO 1 (run 37) |
|---|---|---|
| sign-off | SIGNOFF PASS, 29 checks passed (the frozen comparison with the released layout and the ECO's targets among them), 5 not applicable | SIGNOFF PASS, 29 checks passed, 5 not applicable |
| ECO targets: cells added, removed, resized, moved; nets routed again | 16, 0, 0, 0; 51 (the plan's figures) | 16, 0, 0, 0; 51 |
| core clock | setup slack +28.2 ps at SS (`key_data[45]`), hold slack +6.3 ps at FF (`scan_in[4]`) | setup slack +10.2 ps at SS (`key_data[93]`), hold slack +2.65 ps at FF (`key_valid`) |
| clock tree | unchanged: 282 ps insertion, 24.8 ps skew | unchanged: 229 ps insertion, 35.7 ps skew |
| routability | 0 router violations | 0 router violations |
| Vt mix | 12.2% SLVT | 22.05% SLVT |
| static IR drop | 1.14% on VDD, 1.26% on VSS, at 170.7 mW | 1.22% on VDD, 1.34% on VSS, at 183.1 mW |
| size | 89,355 cells after the ECO | 87,683 cells after the ECO |
| throughput | 12,724 cycles per product sustained | 12,724 |
| bench and mutants | 12 runs, with the four stop tests; mutants 29 of 30 and 18 of 20 | the same runs at 625 ps; mutants 29 of 30 and 18 of 20 |

## Three-lane derivative

`ilex_epu_3lane` is revision 1 of the RTL (release 1.3's, with ECO 1's
STATUS.STOPPED and the revision in ID) at `LANES = 3`, for the accelerator's
faster product. It has the released block's clocks, modes, port names and
edges, port budgets, scan, clock gating, layers and limits, and its own
outline and floorplan with 17 SRAM macros: the eight banks, and a scratch, a
twist table and a twiddle table for each lane. ID reads 0x4550_5513. The
specification's section Three lanes gives what changes at three lanes, and
the floorplan notes' section The three-lane derivative its outline and
columns. The design review's section Three-lane review lists what the review
of the change found.

make builds it with `LANES=3` on any target, into `build/3lane/`: its RTL and
testbench are ECO 1's patched copy with the top's `LANES` default set to 3
and the two patches of `lanes3/` applied (lane 2 built without MAC logic, the
bench's ID check held to three lanes, and a bench case that sends transforms
to the lane-to-bank paths that the other runs leave unused). Its sign-off
configuration is `signoff/ilex_epu_3lane.toml` with the locked limits
`signoff/ilex_epu_3lane.limits.toml`, and its flow adds `flow/lanes3.mk`.
Releases 1.0 to 1.3 are not changed by it: in clean clones of `f1b4070` and
`6f7a1cc` CI built 1.0's, its ECO's and the grade's final DEFs and netlists
byte for byte as released, and so did the grade's ECO built in the first
afterwards. The derivative's own final DEF came out the same, byte for byte,
in CI's clone, in run 42's and in the working tree.

![Placement of the three-lane derivative: the 17 SRAM outlines and each unit's cells](doc/layout_3lane.png)

**Status: first full pass, not signed off.** In run 42 (commit `9ff2713`, a
fresh clone with an empty `build/`, record `runs/42_3lane_first_signoff.rst`)
`make signoff LANES=3` built the derivative from its RTL to GDS and ran every
check of sign-off in both modes: 27 checks passed, and the only failure was
the record check, which had no recorded row for a new level. Run 43 then ran
every check again on the same layout with `--record`, which gave SIGNOFF PASS
with 27 checks passed and wrote the level's figures to `runs/signoff.csv`.
Of the project's own checks every one passed but the clock tree report, whose
skew at SS is 50.2 ps against the plan's aim of 40 ps, and global routing
ends with 12 gcell edges one track over (run 41). These misses stand in
`signoff/pending`, so the derivative is not signed off. Its outline has not
joined the locked limits yet, and it is not released.

| target | required | three-lane derivative |
|---|---|---|
| sign-off | SIGNOFF PASS | SIGNOFF PASS with `--record`, 27 checks passed, 7 not applicable (run 43); without a recorded row the record check failed alone (run 42) |
| core clock | 680 ps at SS, 0.63 V, 100 C, 20 ps setup and 8 ps hold uncertainty, 5% OCV (10% on the SRAMs) | setup slack +13.9 ps at SS (`key_data[10]`), hold slack +10.1 ps at FF (run 42) |
| fabric clock | 1,250 ps, asynchronous | met, 216 crossings bounded and listed (run 42) |
| modes | `func` and `shift` (100 MHz on both clocks) | both timed at SS, TT and FF, shift setup slack +4.39 ns (run 42) |
| scan | 16 chains | 16 chains stitched by location, 1,402 flops at most, shift simulated by `make checks LANES=3` (run 42) |
| clock gating | throughout | 20,874 of 21,439 flops (97.36%) behind a clock gate (run 42) |
| port budgets | as release 1.0 | met on every edge, port registers within 18.0 ps of the mean arrival against 34 (run 42) |
| outline | 3:2 from 63% utilization | 317.52 x 211.68 um die (67,213 um²), core 311.04 x 207.36 um, 63.0% at synthesis and 65.6% placed (runs 41 and 42); not yet in the locked limits |
| layers | M1 to M7 signals, M8 and M9 power | held by sign-off's routing check (run 42) |
| routability | global routing without overflow | 12 gcell edges one track over at the end of global routing, listed; 0 router violations (run 41) |
| Vt mix | SLVT on at most 25% of cells | 9.4% synthesized, 14.0% final (run 42) |
| static IR drop | at most 3% per rail, each SRAM at 3 mW | 1.19% on VDD, 1.47% on VSS, at 203.4 mW (run 42) |
| throughput | about 11,500 cycles per product | 10,568 sustained, 14,783 for a single product (runs 39 and 42) |
| size | at most 220,000 cells in the limits | 106,639 synthesized (106,622 by sign-off's count), 125,428 placed and routed (runs 41 and 42) |
| clock tree | plan's aim: under 300 ps insertion and 40 ps skew at SS | 291 ps mean insertion, 50.2 ps skew, listed (run 42) |
| bench and mutants | the released runs and ECO 1's stop tests | 12 runs, with one added case; coverage 98.66% of lines; mutants 29 of 30 and 19 of 20 (runs 39 and 42) |

Open points of the derivative:

- The recorded figures (run 43) have not yet been compared by a later full
  run.
- The clock tree's skew at SS, 50.2 ps against the plan's aim of 40 ps, with
  the latest register 327 ps from the root.
- 12 gcell edges one track over at the end of global routing, at the east edge
  of the first digit banks, in the digit channel and at the edges of lane 2's
  band; three attempts at them gave more (run 41).
- At the corridor, the twiddle and twist columns of lanes 0 and 1 carry 716
  and 778 crossing nets, over the half of its tracks that the floorplan notes'
  budget allows.
- Two mutants survive at three lanes: lane 2's scratch read-register clock
  gate stuck open, and lane 0's prefetch valid bit without its reset. Neither
  shows at the ports (the verification notes, section Three lanes).
- Lowest-free-lane dispatch never selects nine of the 24 lane-to-bank paths,
  which stay wired as the plan asks (the specification, section Three lanes).
- Setup came out 9 ps lower on the final floorplan than on the first routed
  one (runs 40 and 41), and was not chased.
- The hand-off views are built for the released levels only.

## Using the repository

| command | what it does |
|---|---|
| `make test` | the test command: sign-off's lock, design, bench, coverage and mutant checks, then the workload at one and three lanes |
| `make synth` | synthesis of `ilex_epu` at `LANES = 2` into `build/synth/` (`build/grade_1600/synth/` with `GRADE=1600`, and alike below) |
| `make layout` | floorplan, scan, placement, clock tree, routing and GDS into `build/layout/` |
| `make early` | sign-off's early check of constraints and taps on the placed design |
| `make signoff` | every level from a clean checkout to GDS, the sign-off command and the project's own checks (`SIGNOFF_FLAGS=--record` or `--release` are passed on) |
| `make handoff` | GDS, LEF, Liberty and SPEF at SS, TT and FF, netlist, scan chain order, standalone constraints by mode and corner and the model in `build/handoff/`, then the checks of the views |
| `make checks` | the project's own checks (four-state reset, idle selection fault, scan shift, SLVT share, clock tree report, clock gating share) |
| `make hold-report` | the final netlist's hold buffers by the endpoints that they delay, with area and workload power |
| `make grade-design` | writes `design_1600.json`, the grade's design description, from `design.json` (`make test` checks that it is current) |
| `make grade-pins`, `make grade-pins-check` | write `flow/pins_1470.tcl`, release 1.0's pin placement and the grade's footprint, from 1.0's layout, or compare it with the built one |
| `make eco-layout`, `make eco-signoff`, `make eco-checks` | ECO 1 on the grade's released routed database into `build/layout/final_eco1/` (or the grade's folder), its sign-off with `signoff/ilex_epu_eco1.toml` (`signoff/ilex_epu_1600_eco1.toml`) and the own checks on it; `make signoff` runs them after the released level, and `make handoff` builds and checks the ECO'd views in `build/handoff_eco1/` |
| `make eco-source`, `make eco-synth`, `make eco-design-check` | the patched copy of the RTL and testbench in `build/eco1/`, its synthesis, and the check of the ECO's generated design descriptions in `eco/` |
| `make eco-equiv-layout`, `make eco-equiv-synth` | the ECO'd netlist proved equal to the patched RTL, and to the patched synthesis |
| `make lanes3-source`, `make lanes3-design`, `make lanes3-design-check` | the three-lane derivative's copy of the RTL and testbench in `build/3lane/`, and the writing and check of its generated design description `design_3lane.json` |

Every target takes `GRADE=1600` for the 1.6 GHz grade (`grade.mk`): the
core period becomes 625 ps, the build folder `build/grade_1600/`, the
sign-off configuration `signoff/ilex_epu_1600.toml` and its design
description `design_1600.json`, and the flow adds `flow/grade_1600.mk`.
Without it the targets build release 1.0 as before. Every target takes
`LANES=3` for the three-lane derivative in the same way: the build folder
`build/3lane/`, the sign-off configuration `signoff/ilex_epu_3lane.toml`, the
design description `design_3lane.json` and `flow/lanes3.mk`; `make checks
LANES=3` adds the three-lane probe, and `make signoff` goes on to the
derivative after ECO 1. `scripts/port_timing.py`
sums up a sign-off run's port slacks by group, with where the port registers
are clocked against the budgets' reference.

`make handoff` builds the views from the flow's routed layout, or from a
folder with the same files named by `HANDOFF_LAYOUT`, and fails when a
check of the views fails. The integration notes (`doc/integration.rst`)
tell how to use them.

CI runs `.ci/run` on a clean checkout. It first builds ECO 1's patched copy,
the three-lane copy and the patched synthesis, which later steps read side by
side. Three groups of steps then run at a time, each on four threads. The
first is release 1.0: synthesis and its equivalence check, the layout through
detailed routing with the flow's DRC and slack figures against
`signoff/pending`, the routed netlist's equivalence check, the early sign-off
check on the placed design and the floorplan check, then ECO 1 on CI's own
1.0 layout with sign-off's frozen comparison. The second is the three-lane
derivative with the same steps up to the floorplan check. The third is `make
test`. The 1.6 GHz grade follows `make test`: synthesis at 625 ps, the layout
through the hold ECO, the flow's figures, the routed netlist's equivalence
check and the early check. The lock, design and bench checks of both ECO
levels and of the derivative, with the checks of their design descriptions,
follow release 1.0. Sign-off's comparison of the grade's pins and outline
with 1.0's layout waits for both layouts, and the equivalence of the ECO'd
netlist with the patched synthesis waits for 1.0 and the derivative, whose
makes check the same content stamps. Each group's log is printed when it
ends, and a failed step in any group fails CI. The grade's ECO is left to
`make signoff`, for time. In clean clones with an empty `HOME` the script
passed every step on commit `f1b4070` in 17 min 52 s, beside one other layout
run on the machine, and on commit `6f7a1cc`, the derivative's final flow, in
15 min 4 s, beside a sign-off run of four threads. The previous order, with only the grade in the
background, passed in 36 min 48 s on commit `9296cef`.

The tools are named only in `tools/`, whose `README.rst` gives their versions
and the step each one runs. The project also needs the machine's `signoff`
command, which is its sign-off, OpenROAD-flow-scripts with the ASAP7 platform
in `$FLOW_HOME`, OpenROAD, Verilator and Python 3 with NumPy. `build/` is
scratch and is never committed.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `tb/` | the top-level testbench, the own checks' benches and the macro models |
| `model/` | the bit-exact fixed-point model, its tests and the vector generator |
| `tests/cases/` | vectors generated by `model/gen_cases.py`, and inputs of the own checks |
| `constraints/` | SDC for the `func` and `shift` modes; the core period follows `CORE_PERIOD_PS` |
| `flow/` | flow settings and the floorplan, grid, scan, clock tree, routing and hold ECO scripts; `grade_1600.mk` holds the grade's own settings, and `eco1.tcl` is ECO 1's script |
| `eco/` | ECO 1's patch of the RTL and testbench, and the generated design descriptions of its patched copy |
| `lanes3/` | the three-lane derivative's patches of its copy and its probe |
| `scripts/` | the project's own checks and utilities |
| `signoff/` | sign-off configurations of both grades, of their ECO 1 levels and of the three-lane derivative with their common part, the locked limits and the pending list |
| `doc/` | specification, interface, floorplan, integration notes, design review, checks and verification |
| `runs/` | the run table and a record of each run that decided something |
