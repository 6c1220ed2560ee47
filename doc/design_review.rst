Design review
=============

The plan was reviewed before design work by reviewers who saw only the
requirements and the plan, and later read again for cases that the first
round missed. Each finding below gives the failing case, its severity, the fix
that is now part of the specification, and the test or run that covers it.
Bench runs are named by their plusargs (``test=NAME``). A finding whose cover
has not run yet says so.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - Digit polynomial X^256 times key half X^256 gave X^0 instead of
       X^512, because the first forward pass pairs z_n with z_{n+256},
       whose twist is psi^n e^{i pi/4}, and the tables hold only psi^n
       and psi^n W^n.
     - serious
     - The upper folded input is rotated by the constant (1 + i)/sqrt 2
       before the first forward butterfly, and the inverse's last
       difference by (1 - i)/sqrt 2. The rotator's rounding point is in
       the arithmetic table of the specification.
     - Model tests of monomial products and of random products against
       exact negacyclic arithmetic; bench runs ``test=monomial`` and
       ``test=workload`` against the model's results.
   * - R2
     - A radix-4 butterfly needs eight complex additions over two cycles,
       and one butterfly gives two a cycle. The last pass took 512
       cycles and a single product 15,872 of the 16,000.
     - serious
     - Each lane has a second add/subtract stage, used with the
       butterfly in the radix-4 pass.
     - ``FIGURE cycles_per_product`` and ``FIGURE latency_cycles`` of
       ``test=workload``.
   * - R3
     - ``core_rst_n`` falls 100 ps after an edge with ``key_valid`` and
       ``key_ready`` high. The ready flop stays high until the next edge,
       so the key cache retires a beat that the reset discards.
     - serious
     - ``key_ready``, ``ct_tready`` and ``res_tvalid`` are gated after
       their flops by the reset synchronizer's output, which is asserted
       asynchronously. Its release reaches them a cycle later, which the
       constraints give as a multicycle path.
     - ``test=core_reset`` and ``test=both_resets`` check that no
       handshake completes while a reset is asserted. Every run checks
       that the three ports stay low through the cycle after the release.
   * - R4
     - With a release synchronizer on the fabric reset, the first
       NONSEQ write after reset was sampled in reset and ended OKAY with
       no effect.
     - serious
     - The fabric domain uses ``ahb_hresetn`` directly as its synchronous
       reset. Only its copy into the core domain is synchronized.
     - ``test=fabric_reset`` writes in the first cycle after
       ``ahb_hresetn`` rises and reads the value back.
   * - R5
     - With ``res_tready`` low the output register's clock gate is
       closed. A core reset pulse then never reaches the register, which
       offers a stale beat and is X in four-state simulation.
     - serious
     - Every clock gate's enable is forced high while its domain's reset
       is asserted.
     - ``test=result_stall_reset``, and the four-state simulation in
       which no control output is unknown after reset.
   * - R6
     - ``core_rst_n`` pulses after key beat 1,000 while the key cache
       keeps running, and every later product is shifted with no error.
     - serious
     - ``core_rst_n`` also resets the key cache and the rotation
       controller (integration notes). ``key_last`` and ``ct_tlast`` are
       checked against the beat count, and a wrong marker sets a status
       bit and can raise ``irq``.
     - ``test=markers``.
   * - R7
     - All 267 pins of a 256x128 macro lie on one M4 edge. In a row of
       four banks facing west, three face another macro's back, and 800
       to 940 wires would cross a macro on M6.
     - serious
     - Macros stand in pairs whose pin edges face one shared channel,
       which holds the port muxes, read registers and hold buffers. Each
       lane's two result banks are merged in the result channel. The
       floorplan notes give the M6 track budget over each column, and
       every column is within it.
     - Runs 12 to 14: global routing ends with no overflow, and the
       congestion map is in the run records.
   * - R8
     - At three lanes the fourth transform ran alone in each FFT phase,
       so the interval was 12,800 cycles against about 11,500.
     - minor
     - First-free-lane dispatch across product boundaries, digit banks
       placed by MAC lane, and bank paths from every lane at three lanes.
     - ``scripts/run_lanes.sh`` at one and three lanes, in the project's
       test target.
   * - R9
     - The accumulator loop was given 560 ps. With the scan flop's 75 ps
       clock-to-output and 24 ps setup it has
       (680 - 20 - 24) / 1.05 - 75, about 530 ps.
     - minor
     - The plan uses 530 ps, and its 10% trigger applies to that. The
       first placement left the loop 41 ps short before repair and 28 ps
       over after the clock tree, under the trigger, so the running sum is
       now a carry-save pair resolved once per group. A trial synthesis of
       the lane then gave the loop 243 ps of slack.
     - The placed timing report of the accumulator loop at SS, and the
       bench's results, which are unchanged bit for bit.
   * - R10
     - The 14 um rule for rows beside macros came from sky130 and left a
       36 um logic column.
     - minor
     - ASAP7's tap cells end every row segment, with a tap distance of
       30 um.
     - ``signoff run --early`` on the placed design.
   * - R11
     - Twelve macros share ``fakeram_256x128``, so a query by master name
       cannot tell a digit bank from a scratch.
     - minor
     - The floorplan finds each macro by its wrapper's instance path and
       checks its master.
     - The floorplan target check in CI.
   * - R12
     - The fabric chain's flops sit by the AHB pins at the north edge,
       while its scan pins were on the south edge, 180 um away.
     - minor
     - ``scan_in[15]`` and ``scan_out[15]`` are on the north edge.
     - The floorplan target check in CI.
   * - R13
     - Sign-off was thought to read only ``FIGURE cycles``.
     - rejected
     - Sign-off turns every ``FIGURE NAME value`` line into
       ``bench_NAME``, so no change was made.
     - The ``goals`` check reads ``bench_cycles_per_product``.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - S1
     - A table load over AHB meets a transform on the single port of a
       twiddle or twist table, and the plan gave no winner. A wrong
       factor silently spoils a product, and a lost or stalled write is
       just as bad.
     - serious
     - A table access while any product is in progress ends with an ERROR
       response and leaves the table untouched. The decision is made in
       the core domain, and ``STATUS.IDLE`` tells the host when loads are
       allowed.
     - ``test=ahb``.
   * - S2
     - No minimum reset length was given. A two-cycle core reset let the
       crossing perform a write after the reset although the host had
       received ERROR, and a pulse shorter than a core cycle could be
       missed by the fabric side and stall the bus.
     - serious
     - The interface specification gives each reset's minimum length,
       long enough for both synchronizers and for the fabric side to drop
       its request before the core side leaves reset.
     - ``test=reset_sweep`` at the minimum length.
   * - S3
     - The plan did not tie digit banks and key terms to a ciphertext
       polynomial and decomposition level. Two customary orders exist,
       and a mismatch with the key precomputation spoils every product
       while the block's own tests pass.
     - serious
     - The specification tabulates the polynomial, level and weight of
       D0 to D3 and of key terms 0 to 3, and the order of the
       polynomials in the ciphertext stream.
     - Model tests that build keys from the table, and the bench's
       results against the model.

ECO 1 review
------------

The definition of STATUS.STOPPED and of the revision field in ID (ECO 1) was
reviewed before the patch was final, by a reviewer with no part in the change
who had the requirements, the interface and the change. The reviewer worked
RUN falling in each core cycle from six before to six after a ciphertext's
first beat, RUN set again while the host polls, each reset alone and both
together, scan and clock gating, and the 1.6 GHz grade, by hand and in a
simulation of the patched RTL. No case broke the rule that a read of
STOPPED = 1 after a write of RUN = 0 is followed only by table commands that
end with OKAY. The findings below were faults of the interface text and of the
ID encoding, and each is now fixed in the interface. The tests are runs of the
ECO's bench, named by their plusargs.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - E1
     - Revision 0 read LANES as ID bits 7:0. A revision-1 block at two
       lanes reads 0x4550_5512, so such software takes 18 lanes; the
       released bench's ID check and its workload test fail on it.
     - medium
     - The encoding stays. The interface states that LANES is ID bits 3:0
       in both revisions and that revision-0 software must mask it.
     - ``test=ahb,then=stopped`` (ID against 0x4550_5510 plus LANES from
       bits 3:0) and ``test=workload`` (lanes from bits 3:0).
   * - E2
     - A fabric reset alone with RUN = 1 and the engine idle: first beats
       taken at the second and third core edges after the cleared RUN
       reached the core started products, although the interface said
       that no new ciphertext is accepted.
     - medium
     - The interface says that a first beat taken by the third edge after
       RUN falls in the core still starts a product, which completes, and
       that STOPPED rises after its last result beat.
     - ``test=extremes,then=stop_resets``: a sweep of the first beat from
       two edges before to five after, with STOPPED judged against the
       products still in progress and every table command after it.
   * - E3
     - The race window was given as a cycle or two. A first beat is taken
       up to three edges after RUN falls in the core when the engine is
       idle, and up to two when the ciphertext waits behind a product,
       which also contradicted the row for RUN cleared during a product.
     - low
     - Both rows give the three-edge bound.
     - ``test=markers,then=stop_race``: sweeps of the CTRL write against an
       idle first beat and against a waiting one, each failing unless both
       outcomes occur and the bound holds.
   * - E4
     - The definition named six states for seven registers and said that
       no beat is taken in this cycle or the next, which inverts the two
       ready registers' roles.
     - low
     - The seven registers are named, with what each of the two ready
       registers rules out.
     - Text only. The stop rule that the definition serves is checked in
       every stop test.
   * - E5
     - The core reset section said that IDLE and STOPPED are set, but with
       RUN = 1 STOPPED is cleared again before any read can be answered.
     - low
     - The section says so.
     - ``test=extremes,then=stop_resets``: the first STATUS read after a
       core reset with RUN = 0 and with RUN = 1.
   * - E6
     - IDLE rises one cycle after the last result beat, not two, as the
       released text said.
     - low
     - The interface gives both edges of IDLE.
     - No test checks the exact edge. The bench judges IDLE and STOPPED with
       its settling margin.
   * - E7
     - The row for RUN written to 1 while the host polls implied a read
       that could still return STOPPED = 1 after the write. With one
       AHB-Lite master a poll cannot overlap the write.
     - low
     - The row says that every read after the write returns 0.
     - ``test=monomial,then=stop_rerun`` and every race trial read STATUS
       right after the write of RUN = 1.

Three-lane review
-----------------

The three-lane derivative (``ilex_epu_3lane``) was reviewed before its layout
was final, by a reviewer with no part in the change who had the requirements,
the plan, the specification's section Three lanes and the proposed floorplan.
The reviewer worked the dispatch of each transform through two products, the
bank users in every round, the key word's path, the port budgets over the
wider outline, the pin and macro counts against the edges and the power grid
with 17 macros, by hand, from the RTL at three lanes and from the kit's macro
views. Dispatch, bank ownership, the key word's six cycles, the pins (529 on
edges of 206 µm and more), the grid and the throughput were found sound. The
rows D1 to D4 were found while the specification's section and the bench at
three lanes were worked out, from the RTL and from simulations with a monitor
bound into it.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - T1
     - At three lanes every lane is wired to every bank, so about 1,060
       wires (three lane ports of about 269 and two partial sums of about
       108) must reach the digit channel past x = 190 µm, against about
       270 at two lanes. The floorplan gave no track budget there, and
       scaled by the ratio of routed to estimated crossings seen at two
       lanes the corridor would run at 68 to 156% of its tracks.
     - serious
     - Lane 2's zone leaves a band of free rows at the centre line, through
       which lanes 0 and 1 reach the banks, and the read multiplexers that
       merge the north and south banks stand in a digit corridor under the
       first digit column and the digit channel. The floorplan notes give
       the track budget.
     - Global routing of the three-lane layout (runs 40, 41 and 45), whose
       overflow fell from 517 gcell edges on the first floorplan to 12, each
       one track over, in run 41, and came to 78 on run 45's netlist; both
       route without a router violation. The edges are open, and so is one
       corridor crossing over half of its tracks (the floorplan notes'
       budget).
   * - T2
     - The outline took the synthesized area less the macros' LEF area, but
       synthesis counts the macros at their Liberty area (21,327 µm²
       against 21,769 µm²). Standard cells were 442 µm² short, and the
       proposed core of 309.42 × 206.28 µm came to 63.8%.
     - minor
     - The outline is derived again from the Liberty area of the cells: a
       core of 311.04 × 207.36 µm (5,760 sites by 768 rows), 63.1%, and a
       die of 317.52 × 211.68 µm.
     - The floorplan notes' outline table, and the floorplan check in CI.
   * - T3
     - The first synthesis gave 106,637 cells, above the plan's trigger of
       105,000 for hardening the lane as a partition.
     - minor
     - The derivative stays flat, because sign-off fits 110,000 synthesized
       cells in one level. The specification states the decision and its
       bound.
     - Synthesis cell count in the README and the run records.
   * - T4
     - A single product takes 14,783 cycles at three lanes, against the
       specification's figure of about 11,500 if that is read as latency,
       as the plan reads the two-lane figure.
     - minor
     - Two rounds of transforms each way cannot be avoided with four
       transforms on three lanes. The specification reads the figure as the
       sustained interval, which the limits hold, and records the latency.
     - ``test=workload`` (``FIGURE cycles_per_product`` and
       ``FIGURE latency_cycles``).
   * - D1
     - Lane 2 never does MAC, but synthesis keeps every register, so 118
       registers that never leave their reset value and the MAC operand
       multiplexers behind them stood in lane 2.
     - minor
     - The derivative's patch builds a lane numbered 2 or higher without
       MAC logic. The released sources are unchanged.
     - Synthesis register count (21,557 to 21,439), the equivalence check
       of the synthesized netlist, and every bench run at three lanes.
   * - D2
     - The bench took LANES from ID within 1 to 3 and its throughput limit
       from that, so a three-lane block that reported two lanes passed.
     - minor
     - The derivative's bench requires ID 0x4550_5513.
     - ``test=ahb,then=stopped`` and ``test=workload`` fail a copy that
       reports two lanes.
   * - D3
     - No test held the key word's bound of 8 cycles, lane 2's gated clock
       during MAC or one user a bank a cycle. A copy with every key word
       three cycles later passed the bench.
     - minor
     - A probe of the derivative's RTL checks all three in the workload and
       both stall runs, and fails on a fault of its own for each.
     - The project's own check of the three-lane probe and its self-test.
   * - D4
     - Lowest-free-lane dispatch never selects nine of the 24 lane-to-bank
       paths, and three more (lane 0 writing D1 and D2, lane 1 writing D3)
       were used by no bench run, so faults planted in them passed.
     - minor
     - The nine stay wired, as the plan asks, and the specification lists
       them. A bench case that offers each ciphertext late uses the other
       three.
     - ``test=stalls,seed=2,then=delayed_ciphertext``.
