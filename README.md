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

**Status: signed off at two lanes.** The whole sign-off run on the routed
layout of run 14 gave SIGNOFF PASS in both modes at every corner, and the
project's own checks (routed-netlist equivalence, scan shift through all 16
chains, the four-state reset simulation, the SLVT share, the clock tree
report and the floorplan targets) pass on the same layout. Global routing
ends with no overflow. The RTL was frozen at the commit that made the MAC
accumulator a carry-save pair, and the outline was fixed from it. One change
followed for routing alone: each lane's two result banks are merged before
the digit banks, on a net of their own, which leaves the function as it was
and adds 195 cells. Open points:

- Global routing reaches no overflow only in its last reroutes (4 gcell
  edges over capacity after the first route, then 3, 1, 1 and 0), and only
  on the placer's second draw, so a small change of the netlist or the flow
  can leave an edge or two over.
- Setup and hold margins at sign-off are 29.6 ps and 7.4 ps. The worst hold
  path ends at an SRAM input, whose timing rests on a typical-only view.
- The fixed formats of the specification (2x32-bit spectra for 64-bit keys)
  bound the result's error at about 2^61 for random keys, as the
  specification's Arithmetic section derives and measures. That is far above
  the noise that bootstrapping tolerates, and wider spectrum words would be
  needed to lower it.
- The sign-off limits state a planned size of 170,000 cells, twice the
  requirements' estimate of 85,000. The block has 76,064 synthesized cells.
- Five mutants survive the testbench. The verification notes give the
  reason for each.

## Targets and results

Figures are from the whole sign-off run recorded in `runs/signoff.csv`
(record `runs/14_scan_output_gates.rst`), on the routed layout at two lanes.
SRAM timing and power rest on the macros' typical-only views and the
specification's 3 mW per macro, so those figures are estimates.

| target | required | measured |
|---|---|---|
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed, 5 not applicable |
| core clock | 680 ps at SS, 0.63 V, 100 C, 20 ps setup and 8 ps hold uncertainty, 5% OCV | setup slack +29.6 ps at SS, hold slack +7.4 ps at FF |
| fabric clock | 1,250 ps, asynchronous | met in the same run, crossings bounded and listed |
| modes | `func` and `shift` (100 MHz on both clocks) | both timed at SS, TT and FF, shift setup slack +4.53 ns |
| scan | 16 chains, clock gating throughout | 16 chains stitched by location, each scan output gated by `scan_en`, scan shift checked by `make checks` |
| key stream, west | input and ready output 440 ps | budgets met from the mean clock arrival |
| ciphertext and result, east | input 300 ps, output 340 ps | budgets met |
| AHB-Lite and irq, north | 690 ps of 1,250 ps | budgets met |
| port registers | within 30 ps of the mean arrival | 13.5 ps worst |
| outline | 3:2, fixed at RTL freeze from 63% utilization | 281.88 x 187.92 um die (52,971 um²), core 275.4 x 183.6 um, 66.4% after clock tree and repair |
| layers | M1 to M7 signals, M8 and M9 power | held by sign-off's routing check |
| routability | global routing without overflow | 0 gcell edges over capacity at the end of global routing, 0 router violations |
| Vt mix | SLVT on at most 25% of cells | 9.3% in the synthesized netlist, 13.1% in the final one |
| static IR drop | at most 3% per rail, each SRAM at 3 mW | 1.14% on VDD, 1.20% on VSS, at 171.0 mW |
| throughput | 16,000 cycles per product or fewer | 12,724 sustained, 14,785 for a single product |
| size | about 85,000 cells | 76,064 synthesized, 92,496 after clock tree and repair (101,562 with taps) |
| clock tree | plan's aim: under 300 ps insertion and 40 ps skew at SS | 288 ps insertion, 32.6 ps skew |

## Using the repository

| command | what it does |
|---|---|
| `make test` | the test command: sign-off's lock, design, bench, coverage and mutant checks, then the workload at one and three lanes |
| `make synth` | synthesis of `ilex_epu` at `LANES = 2` into `build/synth/` |
| `make layout` | floorplan, scan, placement, clock tree, routing and GDS into `build/layout/` |
| `make early` | sign-off's early check of constraints and taps on the placed design |
| `make signoff` | every level from a clean checkout to GDS, the sign-off command and the project's own checks |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF, constraints and the model in `build/handoff/` |
| `make checks` | the project's own checks (four-state reset, scan shift, SLVT share, clock tree report) |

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
