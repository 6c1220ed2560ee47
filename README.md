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

Revision 1 of both grades is the released layout with two functional ECOs.
ECO 1 (release 1.3) gives the host STATUS.STOPPED, a status bit that says
that the engine has stopped and will start no product until RUN is set again,
so a table load needs no retries, and puts the revision in ID bits 7:4. ECO 2
(release 1.4) makes STATUS.DONE and PRODUCT_COUNT take a finished product at
the edge at which IDLE rises, so that no STATUS value shows IDLE or STOPPED
without DONE after a product (the interface, sections Registers and Tables).
The released RTL, testbench and flow are unchanged. Each ECO is a patch of
the RTL and testbench (`eco/eco1.patch`, `eco/eco2.patch`, applied by make
to a copy under `build/eco1`) and a script on the routed database
(`flow/eco1.tcl`, then `flow/eco2.tcl`). Together they add 16 gates beside
the logic that they join, move no cell and route 53 nets again.

The three-lane derivative `ilex_epu_3lane` is revision 1 at `LANES = 3` on a
floorplan of its own, built with `LANES=3` (section Three-lane derivative
below). It carries ECO 2's change and passes sign-off, and it is not signed
off, for misses of the project's own checks.

![Placement of release 1.0: the 14 SRAM outlines and each unit's cells, without routing](doc/layout.png)

The picture shows release 1.0's final placement without routing: the SRAM
macros' outlines with their names, and the cells of each unit in the colour
of the legend (`scripts/unit_picture.tcl`). The grade's placement is in
`doc/layout_1600.png`.

**Status: release 1.4. Revision 1 of both grades carries ECO 2 and is signed
off with the release bars under the narrower fabric-to-core bound. Revision 0
of both grades, and revision 1 as release 1.3 delivered it, still have the
DONE fault; release 1.4 does not deliver them.**

| level | what it is | DONE with IDLE | fabric-to-core bound | sign-off |
|---|---|---|---|---|
| `ilex_epu_eco1` | revision 1 of release 1.0: the released layout with ECO 1 and ECO 2 | yes | 680 ps, `ahb_hresetn` 1,250 ps | SIGNOFF PASS with the release bars, 30 checks passed, record compared (run 46, tree of `931919c`); every own check and the hand-off checks pass |
| `ilex_epu_1600_eco1` | revision 1 of the 1.6 GHz grade: its released layout with ECO 1 and ECO 2 | yes | 625 ps, `ahb_hresetn` 1,250 ps | SIGNOFF PASS with the release bars, 30 checks passed, record compared (run 47, tree of `931919c`); every own check and the hand-off checks pass |
| `ilex_epu_3lane` | the three-lane derivative, revision 1's RTL laid out again (run 45) | yes | 680 ps, `ahb_hresetn` 1,250 ps | SIGNOFF PASS with `--record` (run 48, tree of `931919c`); not signed off, for own checks listed below |
| `ilex_epu` | revision 0 of release 1.0 (releases 1.0 to 1.2) | **no, one edge late** | 1,250 ps on every path | SIGNOFF PASS with the release bars under the old bound (run 34); under the narrower bound only sign-off's slack check was run: 42 of 42, +28.9 / +6.7 ps (run 49) |
| `ilex_epu_1600` | revision 0 of the grade (release 1.2) | **no, one edge late** | 1,250 ps on every path | SIGNOFF PASS with the release bars under the old bound (run 35); under the narrower bound only sign-off's slack check was run: 42 of 42, +9.2 / +2.56 ps (run 49) |
| revision 1 of release 1.3 | ECO 1 alone, built from commit `b36fcb4` | **no, one edge late** | 1,250 ps on every path | run 38; superseded by release 1.4 |

- "One edge late" means that DONE and PRODUCT_COUNT change one `core_clk`
  edge after IDLE (and STOPPED) rise, so a STATUS read whose core-side sample
  falls at that edge shows IDLE = 1 with DONE = 0. A driver of these levels
  reads STATUS once more after it finds IDLE or STOPPED set (the integration
  notes, section Table loads).
- Both revision 0 layouts stay the base of revision 1. Synthesis and the flow
  build them from the constraints that they were released with
  (`constraints/released/`, named by `BUILD_SDC` in `grade.mk`), and their
  final DEFs and netlists came out byte for byte as released (run 44).
  Sign-off reads the current constraints at every level. Under them only
  sign-off's slack check was run on revision 0 (run 49, passed); no whole
  sign-off of revision 0 was run again.
- ECO 2 (run 44) moves the one functional load of the sequencer's copy of the
  recombiner's done register onto that register's own tree and routes 2 nets
  again on each grade. The copy stays as a scan stage that no logic reads.
  The testbench's new test `done_edge` and its check of every STATUS read
  failed on revision 1 without the RTL change (run 44) and pass with it.
- The release notes (`doc/release_notes.rst`) give each release's runs and
  what was and was not run for it.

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

- The ECOs change no port path, but sign-off counts the port budgets from
  the register nearest to the mean clock arrival. The ECOs keep their new
  wires off the clock wires (run 36), yet the chosen register moves: 1.0's
  setup slack went from +28.9 ps (revision 0) to +28.2 (ECO 1) and +29.1 ps
  (ECO 2), and its hold slack from +6.7 to +6.3 ps. The grade's went from
  +9.2 to +10.2 ps and from +2.56 to +2.65 ps.
- ECO 1's bench judges the interface's three-edge bound for the race between
  a RUN clear and a first beat, not the exact edge, which the ports do not
  show. Two faults planted in the patched RTL cannot be seen at the ports,
  as the verification notes explain.
- Software of revision 0 that read LANES from ID bits 7:0 misreads a revision
  1 block and must mask bits 3:0 (the design review, finding E1).
- Revision 1 of release 1.3 and of release 1.4 read the same ID, so software
  cannot tell whether DONE lags IDLE by an edge. The extra STATUS read of the
  integration notes serves both.
- ECO 2's test finds the edge at which IDLE rises by stepping the last result
  beat, and only two placed PRODUCT_COUNT reads would catch a count one edge
  late (the verification notes, section Revision 1, ECO 2).

- Global routing ends without overflow on the placer's default draw, which
  the flow takes, in both grades. The second draw ends with one gcell edge
  one track over the adjusted capacity in 1.0 and nine in the grade, most of
  them in the corridor where the lanes meet the MAC combiner and the bank
  array. The lanes fill 67% of their zone, above the placer's target, and
  three attempts at that cause did not clear it (runs 15 and 21). Both misses
  are listed in `signoff/pending`; the router leaves no violation on either
  draw, and the grade's second draw also closes timing at 625 ps (run 29).
- The grade keeps +10.2 ps of setup at SS at a key stream input and +2.65 ps
  of hold at FF at `key_valid`, whose register is not behind the clock gate
  that the flow advances: the window that the port budgets leave once the
  derated clock insertion is paid (runs 19 and 27 to 29, and 44 for revision
  1). 1.0's revision 1 keeps +29.1 ps and +6.3 ps.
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

Revision 1 of each grade is its released layout with ECO 1 and ECO 2. The
figures are those of runs 46 and 47 (records `runs/46_eco2_1470_release.rst`
and `runs/47_eco2_1600_release.rst`), against the same targets and locked
limits and the current constraints; the released bases keep the figures
above, made under the 1,250 ps fabric-to-core bound.

| target | release 1.0, revision 1 (run 46) | 1.6 GHz grade, revision 1 (run 47) |
|---|---|---|
| sign-off | SIGNOFF PASS with the release bars, 30 checks passed (the frozen comparison with the released layout and the ECOs' targets among them), record compared, 4 not applicable | SIGNOFF PASS with the release bars, 30 checks passed, record compared, 4 not applicable |
| ECO targets: cells added, removed, resized, moved; nets routed again | 16, 0, 0, 0; 53 | 16, 0, 0, 0; 53 |
| core clock | setup slack +29.1 ps at SS, hold slack +6.3 ps at FF | setup slack +10.2 ps at SS, hold slack +2.65 ps at FF |
| fabric clock | paths between the clocks within one core period, `ahb_hresetn` within 1,250 ps; 216 crossings listed | the same at 625 ps |
| clock tree | unchanged: 282 ps insertion, 24.8 ps skew | unchanged: 229 ps insertion, 35.7 ps skew |
| routability | 0 router violations | 0 router violations |
| static IR drop | 1.14% on VDD, 1.26% on VSS, at 170.7 mW | 1.22% on VDD, 1.34% on VSS, at 183.1 mW |
| size | 89,355 cells after the ECOs | 87,683 cells after the ECOs |
| throughput | 12,724 cycles per product sustained | 12,724 |
| bench and mutants | 12 runs, with the four stop tests and `done_edge`; coverage 98.65% of lines; mutants 29 of 30 and 18 of 20 | the same runs at 625 ps; mutants 29 of 30 and 18 of 20 |

## Three-lane derivative

`ilex_epu_3lane` is revision 1 of the RTL (with ECO 1's STATUS.STOPPED and the
revision in ID, and ECO 2's DONE edge) at `LANES = 3`, for the accelerator's
faster product. It has the released block's clocks, modes, port names and
edges, port budgets, scan, clock gating, layers and limits, and its own
outline and floorplan with 17 SRAM macros: the eight banks, and a scratch, a
twist table and a twiddle table for each lane. ID reads 0x4550_5513. The
specification's section Three lanes gives what changes at three lanes, and
the floorplan notes' section The three-lane derivative its outline and
columns. The design review's section Three-lane review lists what the review
of the change found.

make builds it with `LANES=3` on any target, into `build/3lane/`: its RTL and
testbench are revision 1's patched copy with the top's `LANES` default set to
3 and the two patches of `lanes3/` applied (lane 2 built without MAC logic,
the bench's ID check held to three lanes, and a bench case that sends
transforms to the lane-to-bank paths that the other runs leave unused). It is
built from the current constraints. Its sign-off configuration is
`signoff/ilex_epu_3lane.toml` with the locked limits
`signoff/ilex_epu_3lane.limits.toml`, and its flow adds `flow/lanes3.mk`. Its
final DEF came out the same, byte for byte, in CI's clean clone of `d73da97`
and in the working tree (run 45).

![Placement of the three-lane derivative: the 17 SRAM outlines and each unit's cells](doc/layout_3lane.png)

**Status: sign-off passes, not signed off.** In run 48 (working tree of
`931919c`, record `runs/48_3lane_eco2_record.rst`) sign-off ran every check on
run 45's layout with `--record` and gave SIGNOFF PASS, 28 checks passed, with
the figures written to `runs/signoff.csv`. Of the project's own checks every
one passed but the clock tree report, whose skew at SS is 42.7 ps against the
plan's aim of 40 ps, and the clock gating report, which finds 165 of the AHB
slave's registers ungated. Global routing ends with 78 gcell edges one track
over (run 45). These misses stand in `signoff/pending`, so the derivative is
not signed off. Its outline has not joined the locked limits yet, and it is
not released.

| target | required | three-lane derivative (runs 45 and 48) |
|---|---|---|
| sign-off | SIGNOFF PASS | SIGNOFF PASS with `--record`, 28 checks passed, 6 not applicable |
| core clock | 680 ps at SS, 0.63 V, 100 C, 20 ps setup and 8 ps hold uncertainty, 5% OCV (10% on the SRAMs) | setup slack +27.6 ps at SS, hold slack +8.6 ps at FF |
| fabric clock | 1,250 ps, asynchronous | met; 216 crossings bounded and listed, paths between the clocks within one core period and `ahb_hresetn` within 1,250 ps |
| modes | `func` and `shift` (100 MHz on both clocks) | both timed at SS, TT and FF |
| scan | 16 chains | 16 chains stitched by location, shift simulated by `make checks LANES=3` |
| clock gating | throughout | 20,720 of 21,438 flops (96.65%) behind a clock gate; the AHB slave 24 of 189, listed |
| port budgets | as release 1.0 | met on every edge, port registers within 22.0 ps of the mean arrival |
| outline | 3:2 from 63% utilization | 317.52 x 211.68 um die (67,213 um²), core 311.04 x 207.36 um, 65.5% placed; not yet in the locked limits |
| layers | M1 to M7 signals, M8 and M9 power | held by sign-off's routing check |
| routability | global routing without overflow | 78 gcell edges one track over at the end of global routing, listed; 0 router violations |
| Vt mix | SLVT on at most 25% of cells | 9.0% synthesized, 14.75% final |
| static IR drop | at most 3% per rail, each SRAM at 3 mW | 1.19% on VDD, 1.28% on VSS, at 204.0 mW |
| throughput | about 11,500 cycles per product | 10,568 sustained, 14,783 for a single product |
| size | at most 220,000 cells in the limits | 106,846 synthesized (106,829 by sign-off's count), 124,157 placed and routed |
| clock tree | plan's aim: under 300 ps insertion and 40 ps skew at SS | 283.5 ps mean insertion, 42.7 ps skew, listed |
| bench and mutants | the released runs and revision 1's tests | 12 runs; coverage 98.65% of lines and 98.00% of branches; mutants 29 of 30 and 19 of 20 |

Open points of the derivative:

- The recorded figures (run 48) have not yet been compared by a later full
  run.
- The clock tree's skew at SS, 42.7 ps against the plan's aim of 40 ps.
- 78 gcell edges one track over at the end of global routing, most where
  lanes 0 and 2 meet the bank array by the east edge of the first digit banks
  (run 45). Run 41's layout had 12, and three attempts at them gave more; the
  new layout was not worked on.
- At the corridor, lane 1's twist column carries 724 crossing nets, over the
  half of its tracks (695) that the floorplan notes' budget allows.
- Synthesis under the current constraints left most of the AHB slave's
  registers without a clock gate (the tools' notes).
- The flow's own final report reads -1.87 ps at `key_ready`, from a reference
  register chosen before the routed parasitics; sign-off passes every port
  budget (run 45).
- Two mutants survive at three lanes: lane 2's scratch read-register clock
  gate stuck open, and lane 0's prefetch valid bit without its reset. Neither
  shows at the ports (the verification notes, section Three lanes).
- Lowest-free-lane dispatch never selects nine of the 24 lane-to-bank paths,
  which stay wired as the plan asks (the specification, section Three lanes).
- The hand-off views are built for the two-lane levels only.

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
| `make eco-layout`, `make eco-signoff`, `make eco-checks` | ECO 1 and then ECO 2 on the grade's released routed database into `build/layout/final_eco2/` (ECO 1 alone: `make eco1-layout`, into `final_eco1/`; or the grade's folder), revision 1's sign-off with `signoff/ilex_epu_eco1.toml` (`signoff/ilex_epu_1600_eco1.toml`) and the own checks on it; `make signoff` runs them after the released level, and `make handoff` builds and checks the ECO'd views in `build/handoff_eco1/` |
| `make eco-source`, `make eco-synth`, `make eco-design-check` | revision 1's patched copy of the RTL and testbench in `build/eco1/`, its synthesis, and the check of the ECOs' generated design descriptions in `eco/` |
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
derivative after revision 1. `scripts/port_timing.py`
sums up a sign-off run's port slacks by group, with where the port registers
are clocked against the budgets' reference.

`make handoff` builds the views from the flow's routed layout, or from a
folder with the same files named by `HANDOFF_LAYOUT`, and fails when a
check of the views fails. The integration notes (`doc/integration.rst`)
tell how to use them.

CI runs `.ci/run` on a clean checkout. It first builds revision 1's patched
copy, the three-lane copy and the patched synthesis, which later steps read
side by side. Three groups of steps then run at a time, each on four threads.
The first is release 1.0: synthesis and its equivalence check, the layout
through detailed routing with the flow's DRC and slack figures against
`signoff/pending`, the routed netlist's equivalence check, the early sign-off
check on the placed design and the floorplan check, then both ECOs on CI's own
1.0 layout with sign-off's frozen comparison. The second is the three-lane
derivative with the same steps up to the floorplan check. The third is `make
test`. The 1.6 GHz grade follows `make test`: synthesis at 625 ps, the layout
through the hold ECO, the flow's figures, the routed netlist's equivalence
check and the early check. The lock, design and bench checks of both revision
1 levels and of the derivative, with the checks of their design descriptions,
follow release 1.0. Sign-off's comparison of the grade's pins and outline with
1.0's layout waits for both layouts, and the proofs of revision 1's netlist
against the patched RTL and the patched synthesis wait for 1.0 and the
derivative, whose makes check the same content stamps. Each group's log is
printed when it ends, and a failed step in any group fails CI, but for a step
whose miss `signoff/pending` lists under the step's key (the proof against the
patched synthesis, `eco_equiv_synth`), which is reported as open. The grade's
ECOs are left to `make signoff`, for time. In a clean clone of `627a25c` with an empty `HOME` the script passed every step in 28 min 34 s, with the proof against the patched synthesis reported open, beside a sign-off run of six threads.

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
| `constraints/` | SDC for the `func` and `shift` modes; the core period follows `CORE_PERIOD_PS`; `released/` holds the functional constraints that the two-lane layouts were released with, which their builds read |
| `flow/` | flow settings and the floorplan, grid, scan, clock tree, routing and hold ECO scripts; `grade_1600.mk` holds the grade's own settings, `eco1.tcl` and `eco2.tcl` are the ECOs' scripts and `eco_common.tcl` their shared procedures |
| `eco/` | the ECOs' patches of the RTL and testbench, and the generated design descriptions of revision 1's patched copy |
| `lanes3/` | the three-lane derivative's patches of its copy and its probe |
| `scripts/` | the project's own checks and utilities |
| `signoff/` | sign-off configurations of both grades, of their revision 1 levels and of the three-lane derivative with their common part, the locked limits and the pending list |
| `doc/` | specification, interface, floorplan, integration notes, design review, checks and verification |
| `runs/` | the run table and a record of each run that decided something |
