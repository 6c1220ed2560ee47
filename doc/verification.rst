Ilex-EPU verification
=====================

Ilex-EPU is checked at its ports by one self-checking testbench,
``tb/ilex_epu_tb.sv``, written from the Ilex-EPU interface and the Ilex-EPU
specification. It drives the three streams, the AHB-Lite port and both resets,
and compares every result beat with the beats that the fixed-point model wrote
into ``tests/cases``. Its SRAM models also check two power rules at the macro
pins. The model itself is tested against exact integer arithmetic, as the
specification's section Verification describes.

The bench has twelve runs, named by their plusargs in ``design.json``. Sign-off
builds it with the simulator and runs each of them on the RTL, and the
coverage and mutant checks repeat them. All twelve together simulate 400 us,
in 5.5 s in the bench check of the run named under Coverage and mutants.

Rules checked in every run
--------------------------

Besides what each run checks, the bench watches the ports, and the SRAM
models their own pins, in every cycle once the first reset has acted:

- no stream transfers a beat while ``core_rst_n`` is low, nor before the
  eighth ``core_clk`` edge after it rises,
- ``key_ready``, ``ct_tready`` and ``res_tvalid`` are low up to the third
  ``core_clk`` edge after ``core_rst_n`` rises, which is the cycle after the
  reset synchronizer's release. The functional constraints' multicycle path
  from the synchronizer to these ports rests on this rule. A copy of the RTL
  in which ``key_ready`` is the synchronized reset alone fails it in run
  ``test=core_reset``,
- ``key_ready``, ``ct_tready`` and ``res_tvalid`` are never unknown, and
  ``res_tdata`` and ``res_tlast`` are known while ``res_tvalid`` is high,
- an offered result beat stays unchanged until it is taken,
- ``res_tvalid`` is high only while a product is outstanding, a ciphertext is
  taken only once the previous product's key has been taken and with at most
  one other product in progress, and a key only after its ciphertext,
- every result beat equals the model's, and ``res_tlast`` marks beat 1,023
  only,
- the AHB-Lite slave gives a zero-wait OKAY outside a transfer, a two-cycle
  ERROR, the data phase length of each access class, and ``ahb_hreadyout`` at 1
  and ``irq`` at 0 from the first edge of a fabric reset,
- ``STATUS.IDLE`` agrees with the products that the bench has started and
  completed, whenever the streams have been still for a few cycles,
- no SRAM macro is selected while the engine is idle as the interface defines
  it (section Idle), unless a table command is in flight,
- a lane's scratch keeps its ``wd_in`` from the 11th to the 14th ``core_clk``
  edge after the last read of a forward transform, as the specification
  derives (section Power), unless a table command is in flight.

A run fails when it waits 30,000 cycles without a stream beat, and after
400,000 cycles in all.

The SRAM rule is checked by the macro models at their own pins, so it applies
alike to the RTL and to the netlists. The bench sets three flags in the
package ``ilex_epu_power`` (``tb/ilex_epu_power.sv``), which the models
include:

- ``engine_idle`` is set at each falling edge of ``core_clk`` while the core is
  out of reset and every product that the bench has started is complete. The
  models judge the rising edges that follow, so the first edge after a result
  and the edge that takes the next first ciphertext beat are both judged.
  After a core reset the first judged edge is the first rising edge after a
  falling edge with ``core_rst_n`` high, which can be the second edge of the
  idle time.
- ``table_command`` is set from the address phase of a write to TABLE_CMD to
  the end of its response. A fabric reset holds it until the reset ends,
  because a command that has reached the core is still carried out.
- ``core_active`` is set at each falling edge of ``core_clk`` while
  ``core_rst_n`` is high, once the first reset has acted.

A macro selected against the rule stops the run with an ``$error`` that names
it. All three flags stay 0 in the four-state and scan benches, which compile
the same models. A copy of the RTL in which bank D2 is requested in every cycle
(mutant 109 below) fails every one of the twelve runs at the first idle edge.
In ``test=workload`` it stops with::

  [16000] %Error: fakeram_256x128.v:54: Assertion failed in ilex_epu_tb.dut.u_bank_array.g_bank[2].u_sram.u_macro: ilex_epu_tb.dut.u_bank_array.g_bank[2].u_sram.u_macro selected (ce_in 1, we_in 0, addr_in 00) while the engine is idle

That copy is kept as ``tests/faults/bank_request_idle.patch``, and
``make checks`` runs ``test=workload`` on it in the simulator
(``check-idle-fault``), which passes only when the run stops on the rule at
D2. It passed in run 16.

On the netlists, ``signoff run signoff/ilex_epu.toml --only gatesim -j 4``
passed all twelve runs with the SRAM rule, on the synthesized netlist and on
the final layout in ``build/layout/final`` at that time, each from three random
starts and from all ones. To see that the models judge a netlist's own macro
pins, ``test=workload`` also ran on the synthesized netlist with a copy of
the bench that takes the engine as idle at every edge. It stopped at the
first digit write, into D0 at 14,749 ns. That copy is not kept.

The write data rule is checked by the 256x128 model at its own pins too. The
model takes a read of word 255 at the edge after a read of word 254 as the end
of a forward transform. While the macro then stays deselected, ``wd_in`` must
keep at the 11th to 14th edge the value that it had at the 10th. The twist
tables are read in word order as well, and their write data changes only with
a table command, which the rule skips. Every edge with ``core_active`` at 0
clears the model's record of the read, so the rule is not judged across a core
reset. A copy of the RTL whose lane 1 data gate is always enabled (mutant 95
below) fails ten of the twelve runs in the simulator, all but
``test=monomial`` and ``test=reset_sweep``. In ``test=workload`` it stops
with::

  ERROR: tb/models/fakeram_256x128.v:81: ilex_epu_tb.dut.g_lane[1].u_lane.u_scratch.u_macro wd_in changed 11 cycles after the last read of a forward transform

The unmutated RTL passes all twelve runs with the rule, and
``signoff run signoff/ilex_epu.toml --only gatesim -j 4`` passed them on the
synthesized netlist and on the final layout's netlist, each from three random
starts and from all ones. Apart from this rule, the lanes' data clocks are not
checked by the bench, and the clock gate cell is the PDK's, which sign-off
models itself.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Run
     - What it drives
     - What it checks
   * - ``test=workload``
     - the table load over AHB-Lite, then four products back to back with
       every stream ready
     - results, ``PRODUCT_COUNT``, ``STATUS``, one key beat a cycle, and the
       interval between products (``FIGURE cycles_per_product``, at most
       12,800 at two lanes), with ``FIGURE latency_cycles`` and the steady
       window for power
   * - ``test=stalls`` ``seed=1``, ``seed=2``
     - two products with random stalls on all three streams (10% to 59%), so
       the second ciphertext arrives during the first product's inverse
       transforms. Seed 1 also pauses the key stream where a bin pair starts
       or ends.
     - results and the stream rules under stalls
   * - ``test=monomial``
     - the ``monomial`` case, ``2047 X^256`` times ``X^256``
     - results, which land on ``X^512`` only if the pass-1 rotation is right
   * - ``test=extremes``
     - the ``extremes`` case, digits and key halves at their limits and ties in
       the decomposition
     - results, so no pass overflows and ties round up
   * - ``test=core_reset``
     - six products, with a core reset of minimum length in each phase
       (decompose, forward, MAC, inverse, recombine) and after a full product,
       each at another point of the ``core_clk`` cycle, and a core-side read in
       the first fabric cycle after each release
     - the read ends OKAY with 0 or ERROR within 8 cycles, ``PRODUCT_COUNT``
       and ``STATUS`` are cleared, CTRL and the tables are kept, the products
       after each reset are right, ``irq`` falls, and the first ciphertext beat
       is taken exactly at the eighth ``core_clk`` edge after ``core_rst_n``
       rises
   * - ``test=fabric_reset``
     - fabric resets in a ciphertext, a key and a result, with CTRL.RUN set
       again at once or left clear
     - a write in the first cycle after each reset is taken, the fabric
       registers are cleared, products in progress complete, a clear RUN holds
       the next ciphertext, and ``irq`` follows DONE
   * - ``test=reset_sweep``
     - a TABLE_CMD read or write with a core or a fabric reset started in each
       cycle of it, with the phase of ``fab_clk`` moved at each step
     - OKAY only for a command that acted, ERROR where the interface requires
       it, a transfer sampled in reset does nothing, and nothing acts after the
       reset
   * - ``test=both_resets`` ``seed=3``
     - random inputs on every port before any reset, both resets together at
       their minimum length, and both again during a key
     - reset values from an unknown start, a write in the first cycle after,
       and the product restarted after the reset
   * - ``test=result_stall_reset``
     - a core reset with ``res_tready`` held low (design review case R5)
     - no stale beat is offered after the reset, and ``STATUS`` and
       ``PRODUCT_COUNT`` are cleared
   * - ``test=markers``
     - ``ct_tlast`` and ``key_last`` early, extra and missing
     - the error bits, ``irq`` with and without its enable, clearing by a
       written 1 only, and DONE
   * - ``test=ahb``
     - every register, unused bits, wrong sizes, unmapped offsets, SEQ, IDLE,
       BUSY and unselected transfers, the table load and read-back, CTRL.RUN,
       and TABLE_CMD during a product
     - reset values, read-back, ERROR with no effect, the RUN latency, and a
       refused TABLE_CMD that changes no table and no staging register

The core reset's release is counted in ``core_clk`` edges from the rise of
``core_rst_n``, which the bench places between edges. A rise close to an edge
can take one edge more in silicon, which no simulation shows.

Lane counts
-----------

Sign-off runs the bench at the default of two lanes. ``scripts/run_lanes.sh``
copies the top with another ``LANES`` default and runs ``test=workload`` on it,
and ``make test`` runs it at one and three lanes. The results are the same bits
at every lane count, so the same vectors serve.

.. list-table::
   :header-rows: 1

   * - lanes
     - ``cycles_per_product``
     - ``latency_cycles``
     - limit on the interval
   * - 1
     - 25,423
     - 27,483
     - 26,368
   * - 2
     - 12,724
     - 14,785
     - 12,800
   * - 3
     - 10,568
     - 14,783
     - 10,918

The limits at one and three lanes are the interface's approximate figures plus
3%.

Coverage and mutants
--------------------

The line and branch figures below come from
``signoff run signoff/ilex_epu.toml --only design,bench,coverage,mutants -j 4``
with the SRAM rule. The mutant figures come from
``signoff run signoff/ilex_epu.toml --only design,bench,mutants -j 4`` on the
RTL and bench of this revision, the first run with the write data rule, which
adds no stimulus.

.. list-table::
   :header-rows: 1

   * - figure
     - result
     - bar
   * - lines
     - 98.66% (1,027 of 1,041)
     - 90%
   * - branches
     - 98.00% (540 of 551)
     - 90%
   * - mutants over all modules
     - 29 of 30 caught (96.7%), 5 more proved equivalent
     - 85%
   * - mutants in control logic
     - 18 of 20 caught (90%), 1 more proved equivalent
     - 70%

The lines not reached are the add/subtract stage's rounding shifts of 2 and 3,
which no pass uses, the default arms of four state machines, the combiner's
path for a missing second partial, which only one lane takes, and the
sequencer's wait for the result banks before a MAC, because no run holds a
result back for longer than the next product's forward transforms.

The run before the write data rule caught 17 of 20 in control logic, and
mutant 95 below was the difference. The run before the SRAM rule caught 16 of
20, with the same figures otherwise, and mutant 109 below was the difference.
An earlier run, before the first-beat check and before the accumulator became
a carry-save pair, caught 28 of 30 over all modules. Mutant 21 was the
difference there.

Survivors
---------

The numbers are those of the run above. A survivor gets a better test where a
behaviour at the ports can show it. The design and the draw are not changed to
remove one.

.. list-table::
   :header-rows: 1
   :widths: 8 30 12 50

   * - Mutant
     - Change
     - Verdict
     - Reason
   * - 21
     - ``rtl/epu_reset_sync.v:13``, the reset synchronizer's first flop is
       never reset
     - caught by ``test=core_reset``
     - The engine leaves reset one edge early, and the first ciphertext beat
       is taken at the seventh ``core_clk`` edge after ``core_rst_n`` rises.
       The Ilex-EPU interface gives the eighth (section Resets).
   * - 13
     - ``rtl/epu_bank_array.v:75``, bit 112 of a word that the decomposer
       writes into D0 is set
     - no port can show it
     - Bit 112 is bit 16 of digit 3's sign extension in the raw layout. The
       first forward pass reads only the low 12 bits of each digit, and
       nothing else reads a raw word.
   * - 94
     - ``rtl/epu_lane_ctrl.v:230``, lane 0 starts its next digit prefetch
       without waiting for its MAC phase and its ready
     - no port can show it
     - Lane 0 sees key words only once the key ingress has started, which
       waits for ``mac_go``, and ``mac_go`` needs the ready of both lanes. The
       removed term is true whenever the others are.
   * - 109
     - ``rtl/epu_bank_array.v:71``, bank D2 is requested in every cycle
     - caught by the SRAM rule
     - D2 is selected while the engine is idle. Sign-off names
       ``test=reset_sweep``, and every run fails at its first idle edge.
   * - 95
     - ``rtl/epu_clock_gate.v:11``, lane 1's data clock is never gated
     - caught by the write data rule
     - The write collector keeps running after lane 1's forward transforms,
       and lane 1's scratch sees ``wd_in`` change at the 11th edge after the
       last read. Sign-off names ``test=extremes``. No port shows the
       mutant, because every other register behind the gate either loads on
       an enable from ungated control or is loaded within a job before it is
       read.
   * - 103
     - ``rtl/epu_lane_ctrl.v:251``, bit 1 of lane 1's prefetch slot is held at
       0 during MAC
     - no port can show it
     - At two lanes the slot is 0 or 1 while a fetch is active. Bit 1 is set
       only after the last slot, when nothing reads it, and the buffer index
       and the bank select use bit 0 alone.

For each survivor of the run before the SRAM rule (13, 94, 95, 103 and 109)
the mutated design was also simulated beside the unmutated one on the same
inputs, through the twelve runs and nine more runs of three overlapping
products with random stalls on every stream, some with key pauses at bin
pairs. No output differed in any cycle. That harness is built on sign-off's
own mutated netlist and is not kept in the repository.

For mutant 95 the pins of every 256x128 macro were also compared, in
``test=workload``, ``test=core_reset`` and ``test=stalls`` ``seed=1`` on a
copy of the RTL with the gate's enable tied high. Only write data pins
differed: those of lane 1's scratch while it was not selected, in 19, 15 and
9 short bursts after lane 1's jobs and across one core reset, and those of
lane 1's banks (D1, D3, R1 and R3) while they were read. In an idle time
neither design changed a pin that the other held. That comparison is not kept
either.

The 1.6 GHz grade
-----------------

The grade's design description, ``design_1600.json``, is generated from
``design.json`` by ``scripts/grade_design.py`` and checked against it by ``make
test``. It runs the same twelve runs with ``+period_ns=0.625``, so the bench's
core clock runs at 625 ps and sign-off's power of the grade counts the activity
at that clock. The bench is the release's, unchanged. It bounds the data phase
of an AHB-Lite access to a core-side register at 16 fabric cycles only when the
core clock is within 1% of the nominal 680 ps, since the crossing's length
follows the ratio of the clocks. In the grade's runs that bound is therefore
not judged: a gap of the grade's runs, which the faster core clock can only
shorten. Every other rule is judged as at 680 ps.

Revision 1 (ECO 1)
------------------

ECO 1's bench is the release's with the patch in ``eco/eco1.patch``, run on the
patched RTL by ``eco/design_eco1.json`` and, at 625 ps,
``eco/design_1600_eco1.json``, which ``scripts/eco_design.py`` and
``scripts/grade_design.py`` generate from ``design.json`` (``make
eco-design-check`` compares them, and fails on a copy without the ECO's
tests). The bench checks ID against 0x4550_5510 plus LANES, takes LANES from
ID bits 3:0, and judges STATUS.STOPPED on every STATUS read: STOPPED implies
IDLE, it is 0 while a product is in progress or RUN = 1 has had time to cross,
and it is 1 once RUN = 0 has crossed, the enables have drained and no product
is in progress. After a read of STOPPED = 1 with RUN clear, and until the next
write of RUN = 1, no ciphertext or key beat may be taken, every table command
must end with OKAY unless a core reset meets it, and every STATUS read must
show STOPPED = 1.

Sign-off takes at most twelve runs, so the four stop tests follow the own test
of four released runs: ``+then=NAME`` restarts the bench's bookkeeping and
powers up again with both resets, as a fresh run does, and a failure in either
part fails the run.

.. list-table::
   :header-rows: 1

   * - run
     - stop test
   * - ``test=ahb,then=stopped``
     - RUN cleared in mid-ciphertext, during the MAC with the next ciphertext
       waiting, and during the result stream; table writes and reads and
       STATUS reads while both streams offer beats
   * - ``test=markers,then=stop_race``
     - the CTRL write swept over 21 offsets around an idle ciphertext's first
       beat, and over offsets around a waiting one; both outcomes must occur,
       a first beat up to three edges after RUN falls in the core must start a
       product and none later; a second pass with the core clock at 2 ns lets a
       STATUS read meet the enables' drain
   * - ``test=monomial,then=stop_rerun``
     - RUN set again while the host polls STOPPED, with and without a
       ciphertext on offer; a STATUS read right after the write must return 0
   * - ``test=extremes,then=stop_resets``
     - each reset alone in mid-traffic, the first STATUS read after a core
       reset with RUN clear and set, and a fabric reset with RUN set and the
       first beat swept from two edges before to five after the cleared RUN
       reaches the core

All twelve runs pass at 680 ps and at 625 ps, and the four stop tests alone at
one and three lanes too. Faults planted in copies of the patched RTL were each
caught: STOPPED without its IDLE term (all four stop runs), without the
east-edge ready copy (``test=markers,then=stop_race``, through its 2 ns pass)
and REVISION left at 0 (all four). Two other plantings survive and cannot be
seen at the ports: without the start pulse term, because the same edge that
sets the start pulse also sets ``ct_tready``, and without the sequencer's
registered enable, which differs only in the cycle after a RUN = 1 that lasts
one core cycle, which one AHB-Lite master cannot produce while a read is in
flight.

On 1.0's ECO (run 32's layout) sign-off's bench, coverage, gate simulations
and mutants passed on the patched RTL and its netlists: lines 98.7% and
branches 98.0%, mutants 29 of 30 and 18 of 20 in control logic. The draw is
the release's, and the survivors are the release's 13, 94 and 103. One
mutant of the draw lies in the ECO's own line (the STATUS answer with
STOPPED), and it was caught.

The race tests judge the interface's three-edge bound, not the exact edge,
since the bench cannot see from the ports when RUN falls in the core. Every
sweep found the boundary at the same edge (a product from offset 4, none from
5). The second part of a ``+then`` run keeps the clocks' phase and the cycle
count of the first. The ``+then`` forms were run at two lanes only, and no
stop test runs on a netlist outside sign-off's gate simulations.

Revision 1, ECO 2
-----------------

ECO 2's patch (``eco/eco2.patch``) adds to ECO 1's bench a check of every
STATUS read and a test of its own. The check fails a read that shows IDLE or
STOPPED with DONE = 0 when the read was addressed at least five core cycles
after the latest first ciphertext beat, and neither a write that clears DONE
nor a core reset came after that beat. Every STATUS read of every run is
judged so.

The test ``done_edge`` follows ``+test=stalls +seed=1``. It clears DONE, sends
one product at a time and holds ``res_tready`` low while the last result beat
is on offer, then lets that beat be taken at a chosen ``core_clk`` edge after
the address phase of a STATUS read. The bench shifts ``fab_clk`` so that the
first core edge after the address phase comes 0.125, 0.375, 0.625 or 0.875 of
a core period after it. The ports do not show which edge a read samples, so
for each phase the test steps the chosen edge until a read that shows IDLE
has a neighbour, one edge later, that does not. The first read met IDLE as it
rose, and the check above must find DONE set in it. RUN stays set at the first
two phases and is cleared while the beat is held at the other two, so that
STOPPED rises with IDLE there. Every placed STATUS read is followed by a
PRODUCT_COUNT read that must count the product, and at two phases a
PRODUCT_COUNT read placed at the found edge must count it too. The test takes
ten products and adds about 2 s to the run.

On revision 1 without ECO 2's RTL change, the test failed at 680 ps and at
625 ps with six errors each: at every phase a read showed 0x01 or 0x11 (IDLE,
or IDLE and STOPPED, without DONE), and both placed PRODUCT_COUNT reads were
one short (run 44). With ECO 2 all twelve runs pass at 680 ps and 625 ps, from
three random start states and from all ones, and at three lanes.

The test has weak points. A PRODUCT_COUNT read right after a STATUS read samples
about 25 core edges after the beat, so only the two placed reads catch a
count that lags by one edge, and they take it that a PRODUCT_COUNT read samples
at the same edge as a STATUS read with the same placement, which holds for the
crossing but is not stated in the interface. The edge search assumes that IDLE
changes once as the edge steps. ``done_edge`` runs only after another test.

Three lanes
-----------

The three-lane derivative ``ilex_epu_3lane`` has its own copy of the bench,
revision 1's with two changes of the derivative's patches. Its ID check
requires 0x4550_5513 exactly, where the released bench accepts any lane count
from 1 to 3 and then takes its throughput limit from what ID reports, so a
three-lane block that reported two lanes would have passed. And
``test=stalls`` with seed 2 goes on to ``delayed_ciphertext``, which offers
each ciphertext 2,000 and then 3,294 to 3,300 cycles after the last key beat,
so that forward transforms take lane 0's paths to D1 and D2 and lane 1's to
D3. No other run uses those paths, and faults planted in each of them passed
the other eleven runs and fail this one.

Every released run, ECO 1's four stop tests and ECO 2's ``done_edge`` apply at
three lanes and pass (run 39 without ``done_edge``, run 48 with it). The figures
of run 39 are these:

.. list-table::
   :header-rows: 1

   * - figure
     - three lanes
   * - ``cycles_per_product``
     - 10,568, against the bench's limit of 10,918
   * - ``latency_cycles``
     - 14,783
   * - lines and branches covered
     - 98.66% and 98.00%
   * - mutants caught, all modules and control logic
     - 29 of 30 and 19 of 20

The two survivors are lane 2's scratch read-register clock gate stuck open
and lane 0's prefetch valid bit without its reset. The first changes nothing
that any user samples, because every user reads that register exactly two
cycles after its read. The second clears itself within four cycles of a reset
of the specified length.

The bench cannot see three properties that the specification states at three
lanes, because it reads nothing inside the engine. A copy with every key word
three cycles later passed it. The project's three-lane probe binds into the
RTL in the workload and both stall runs and holds each key word to its bound
of 8 cycles from acceptance to its accumulator, lane 2's data clock to closed
through every MAC phase, and every bank to one user a cycle. Each property
has a fault of its own in ``tests/faults``, which the probe's self-test must
see. Every key word took 6 cycles, lane 2's clock was open in none of the
16,476 MAC cycles of the workload, and no bank had two users.

Own checks
----------

The four-state reset simulation, the SLVT share and the scan shift through
every chain are the project's own checks, described in the Ilex-EPU own checks.

Not verified
------------

- The reset, stall, marker and AHB-Lite runs run at two and three lanes only.
  At one lane only the workload runs.
- Simulation resolves every synchronizer in a fixed number of cycles. The
  extra cycle that a synchronizer can add is reached only by the moving
  ``fab_clk`` phase in ``test=reset_sweep``.
- ``PRODUCT_COUNT`` is never driven to its wrap.
- The table read-back returns lane 0's entry only. The other lanes' tables are
  checked only through the products.
- The error bound of random products is the model's test, and the bench
  compares bits with the model rather than with exact arithmetic.
- The clock gates are checked for function only. The lanes' data clocks are
  checked against the specification's section Power only at the end of a
  forward transform, by the write data rule. The end of an inverse transform
  is not judged. The collector keeps its value there even with the gate open,
  so the rule would not see a fault there. Their saving is the power
  analysis's concern.
- The SRAM rule is not judged while a table command is in flight, for any
  macro, nor in the reset itself.
- Mutants 13, 94 and 103 change nothing at the ports or the macro pins, so no
  test can catch them.
