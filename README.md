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

![Routed layout](doc/layout.png)

**Status: release 1.0, signed off at two lanes.** `make signoff` from a
fresh clone with an empty `build/` (run 16, commit `1e71e7a`) rebuilt
synthesis and the layout and gave SIGNOFF PASS in both modes at every
corner, with the outline and throughput goals, and every own check of
`make checks` passed on the same layout. Its figures are recorded in
`runs/signoff.csv`. The release run (run 18, release commit `f36a69d`)
repeated it from another fresh clone with the release bars: SIGNOFF PASS
with nothing open and every figure equal to run 16's, every own check
passing, and `make handoff` building and checking every view. The release
notes (`doc/release_notes.rst`) say what was and was not run. The RTL was frozen
at the commit that made the MAC accumulator a carry-save pair, and the
outline was fixed from it. One change followed for routing alone: each
lane's two result banks are merged before the digit banks, on a net of
their own, which leaves the function as it was and adds 195 cells.

Open points, each with its reason in the run records or the verification
notes:

- Global routing ends without overflow on the placer's default draw, which
  the flow takes. Its second draw still ends with one gcell edge one track
  over the adjusted capacity, where lane 0 meets the corridor. The lanes
  fill 67% of their zone, above the placer's target, and three attempts at
  that cause did not clear it (run 15). The miss is listed in
  `signoff/pending`.
- Hold is met with 6.7 ps at FF, at a scan input port. The SRAM inputs'
  timing rests on the macros' typical-only views, so their figures are
  estimates.
- The fixed formats of the specification (2x32-bit spectra for 64-bit keys)
  bound the result's error at about 2^61 for random keys, as the
  specification's Arithmetic section derives and measures. That is far above
  the noise that bootstrapping tolerates, and wider spectrum words would be
  needed to lower it.
- The sign-off limits state a planned size of 170,000 cells, twice the
  requirements' estimate of 85,000. The block has 76,064 synthesized cells.
- Three mutants survive the testbench (13, 94 and 103). The verification
  notes give the reason for each.
- The hand-off Liberty views leave out the reset release into the stream
  ports and the paths between the two clocks, which sign-off times flat. The
  integration notes give their flat slacks.

## Targets and results

Figures are from the clean-checkout sign-off run (run 16, commit `1e71e7a`,
record `runs/16_clean_signoff.rst`), on the routed layout at two lanes. The
release run (run 18, commit `f36a69d`) built the same layout and gave the
same figures.
SRAM timing and power rest on the macros' typical-only views and the
specification's 3 mW per macro, so those figures are estimates.

| target | required | measured |
|---|---|---|
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed, 6 not applicable (record written by this run) |
| core clock | 680 ps at SS, 0.63 V, 100 C, 20 ps setup and 8 ps hold uncertainty, 5% OCV | setup slack +28.9 ps at SS, hold slack +6.7 ps at FF |
| fabric clock | 1,250 ps, asynchronous | met in the same run, 216 crossings bounded and listed |
| modes | `func` and `shift` (100 MHz on both clocks) | both timed at SS, TT and FF, shift setup slack +4.49 ns |
| scan | 16 chains | 16 chains stitched by location, each scan output gated by `scan_en`, shift through every chain simulated by `make checks` |
| clock gating | throughout | 16,297 of 16,779 flops (97.13%) behind a clock gate, every ungated group with its reason (`make checks`) |
| key stream, west | input and ready output 440 ps | budgets met from the mean clock arrival |
| ciphertext and result, east | input 300 ps, output 340 ps | budgets met |
| AHB-Lite and irq, north | 690 ps of 1,250 ps | budgets met |
| port registers | within 30 ps of the mean arrival | 10.5 ps worst |
| outline | 3:2, fixed at RTL freeze from 63% utilization | 281.88 x 187.92 um die (52,971 um²), core 275.4 x 183.6 um, 65.9% after clock tree and repair |
| layers | M1 to M7 signals, M8 and M9 power | held by sign-off's routing check |
| routability | global routing without overflow | 0 gcell edges over capacity at every step of global routing, 0 router violations |
| Vt mix | SLVT on at most 25% of cells | 9.3% in the synthesized netlist, 12.2% in the final one |
| static IR drop | at most 3% per rail, each SRAM at 3 mW | 1.14% on VDD, 1.26% on VSS, at 170.7 mW |
| throughput | 16,000 cycles per product or fewer | 12,724 sustained, 14,785 for a single product |
| size | about 85,000 cells | 76,064 synthesized, 89,339 after clock tree and repair, 4,454 of them hold buffers |
| clock tree | plan's aim: under 300 ps insertion and 40 ps skew at SS | 282 ps insertion, 24.8 ps skew |

## Using the repository

| command | what it does |
|---|---|
| `make test` | the test command: sign-off's lock, design, bench, coverage and mutant checks, then the workload at one and three lanes |
| `make synth` | synthesis of `ilex_epu` at `LANES = 2` into `build/synth/` |
| `make layout` | floorplan, scan, placement, clock tree, routing and GDS into `build/layout/` |
| `make early` | sign-off's early check of constraints and taps on the placed design |
| `make signoff` | every level from a clean checkout to GDS, the sign-off command and the project's own checks (`SIGNOFF_FLAGS=--record` or `--release` are passed on) |
| `make handoff` | GDS, LEF, Liberty and SPEF at SS, TT and FF, netlist, scan chain order, standalone constraints by mode and corner and the model in `build/handoff/`, then the checks of the views |
| `make checks` | the project's own checks (four-state reset, idle selection fault, scan shift, SLVT share, clock tree report, clock gating share) |
| `make hold-report` | the final netlist's hold buffers by the endpoints that they delay, with area and workload power |

`make handoff` builds the views from the flow's routed layout, or from a
folder with the same files named by `HANDOFF_LAYOUT`, and fails when a
check of the views fails. The integration notes (`doc/integration.rst`)
tell how to use them.

CI runs `.ci/run` on a clean checkout: `make test`, synthesis and its
equivalence check, the layout to GDS with the flow's DRC and slack figures
against `signoff/pending`, the routed netlist's equivalence check, the early
sign-off check on the placed design and the floorplan check. On commit
`2a7d3e3` it passed in 18 min 20 s on this machine, with no other long run
alongside.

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
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | flow settings and the floorplan, grid, scan, clock tree and routing scripts |
| `scripts/` | the project's own checks and utilities |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, floorplan, integration notes, design review, checks and verification |
| `runs/` | the run table and a record of each run that decided something |
