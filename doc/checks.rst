Ilex-EPU own checks
===================

The macro must leave reset with every control output at a known level, use
SLVT on at most 25% of its cells, shift all sixteen scan chains, and keep
its flops behind clock gates. Sign-off measures none of these, so the project checks them with short scripts of its own. Each
check also runs on an input that it must reject, and a check that cannot run
(a missing file, tool or report line, a crash or a time-out) fails.

The make targets are in ``tools/checks.mk``, which names the simulator and its
options. Every run writes under ``build/checks`` and uses at most four threads.
With ``GRADE=1600`` the same checks judge the 1.6 GHz grade's netlists, layout
and sign-off parasitics, and write under ``build/grade_1600/checks``.

``make eco-checks`` runs the same checks on revision 1's layout of the grade
(ECO 1 and ECO 2): the four-state, idle selection and clock stop runs take the
patched RTL and testbench from ``build/eco1``, the netlist checks take the
patched synthesis and the ECO'd netlist, and the clock tree report takes the
ECO'd DEF and the level's sign-off parasitics. It writes under
``build/checks_eco1`` (or ``build/grade_1600/checks_eco1``), and ``make
signoff`` runs it after the level's sign-off.

``make checks LANES=3 CHECKS_COPY=build/3lane``, which ``make signoff LANES=3``
runs, judges the three-lane derivative in the same way, with its patched copy
of the RTL and testbench, its netlists, its layout and its sign-off
parasitics, and writes under ``build/3lane/checks``. It adds the three-lane
probe and its self-test (section Three-lane probe). The floorplan check reads
``flow/lanes3.mk`` after ``flow/config.mk`` at ``LANES=3`` and expects 17
macros in nine columns.

Four-state reset
----------------

The testbench ``tb/ilex_epu_xcheck.sv`` simulates the whole macro in four
states with no initial values, so every register and memory starts at X. Both
clocks run at their functional periods (680 ps and 1,250 ps). Each reset is
held low for exactly its minimum length from the Ilex-EPU interface (section
Resets). ``core_rst_n`` is asserted and released away from the clock edges,
and ``ahb_hresetn`` changes just after a rising edge of ``fab_clk``, as the
fabric drives it. ``ahb_hready`` is tied to ``ahb_hreadyout``, as on a bus with
one slave. After both resets have ended the bench watches 600 ``core_clk``
cycles with the streams and the AHB port idle.

Outputs are sampled at the falling edge of their own clock:

.. list-table::
   :header-rows: 1

   * - clock
     - outputs
   * - ``core_clk``
     - ``key_ready``, ``ct_tready``, ``res_tvalid``, ``res_tlast``, ``scan_out[14:0]``
   * - ``fab_clk``
     - ``ahb_hreadyout``, ``ahb_hresp``, ``irq``, ``scan_out[15]``

A run fails on any X or Z in those samples. It also fails when ``key_ready``,
``ct_tready`` or ``res_tvalid`` is not 0 while ``core_rst_n`` is low, when
``ahb_hreadyout`` is not 1 from the first ``fab_clk`` edge of its reset on,
when an output has fewer than half the expected samples, and when the watchdog
ends the run.

.. list-table::
   :header-rows: 1

   * - run
     - what it adds
   * - ``together``
     - both resets asserted in the first cycle of their clocks
   * - ``gates_unknown``
     - 20 cycles of running clocks with both resets high first, so every clock
       gate enable is X before the reset
   * - ``stalled``
     - as ``gates_unknown``, with ``res_tready`` low through the reset and for 200
       cycles after it (design review case R5)
   * - ``core_first``
     - the core reset ends before the fabric reset starts, ``res_tready`` low
   * - ``fabric_first``
     - the fabric reset ends before the core reset starts, ``res_tready`` low
   * - ``data_unknown``
     - ``key_data``, ``ct_tdata`` and ``ahb_hwdata`` held at X

The same six runs also take the synthesized and the final netlist. Only the
final one has its chains stitched, so only there do the scan outputs show the
last flop of each chain. The PDK ships behavioural models for its RVT cells
only, so ``scripts/cell_models.py`` writes a wrapper for each LVT and SLVT cell
that the netlist uses, around the RVT model of the same cell, and an empty
module for fill and tap cells. A cell without a model stops the run. The macros
use the models in ``tb/models``.

The failing input is ``tests/faults/decomposer_count_reset.patch``, which takes
the reset off the decomposer's beat count. ``check-xrtl-fault`` applies it to a
copy of the RTL and passes only if the bench then reports ``ct_tready`` unknown.

SLVT share
----------

``scripts/vt_share.py`` counts the cells of a netlist, expanding any hierarchy,
or the components of a DEF. A cell's flavour is its name's suffix
(``_ASAP7_75t_SL``, ``_L``, ``_R``). Fill, decap and tap cells and the macros
are left out of the count and listed. The script fails when SLVT is above 25%
of the counted cells, and also on a file that it cannot read, a DEF whose
component count differs from its header, or a design with no standard cells.

The limit applies to the final netlist (``check-vt``). ``check-vt-synth``
gives the share of the synthesized netlist, before timing repair has swapped
any cells.

.. list-table::
   :header-rows: 1

   * - test input in ``tests/cases/vt_share``
     - SLVT share
     - outcome
   * - ``slvt_within.v``
     - 20%
     - pass
   * - ``slvt_heavy.v``
     - 60%
     - must fail
   * - ``slvt_heavy.def``
     - 60%
     - must fail

Scan shift
----------

``scripts/scan_chains.py`` traces each chain of the final netlist from
``scan_in[i]`` to ``scan_out[i]``. From the port it follows the net through
buffers and inverters to the ``SI`` pin of a scan flop, then from that flop's
``QN`` to the next, until it reaches the scan output. It passes a two-input
AND gate only where the gate's other input is driven from ``scan_en``, which
is how each chain reaches its scan output in the layout. Other loads of a
flop's output are ignored. The tracer fails on a chain that:

- stops at a net that reaches no scan input and no scan output,
- forks into more than one scan input,
- leaves at another chain's scan output, or holds no flop,
- enters a flop that another chain already holds,
- holds a flop on the wrong clock, traced back through buffers and clock gates
  (``fab_clk`` for chain 15, ``core_clk`` for chains 0 to 14), or on an
  inverted clock,
- holds a flop whose ``SE`` is not driven from ``scan_en``,
- is clocked through a clock gate whose test enable is not driven from
  ``scan_en``, even if its functional enable happens to hold it open.

It also fails when a scan flop is on no chain, and lists the flops that have no
scan input. In the trial layout these were the reset synchronizer's two flops
and the first stages of eight synchronizers.

The tracer passes each chain's length and output polarity to the testbench
``tb/ilex_epu_scan_tb.sv``. ASAP7's scan flops have only ``QN``, so each flop
inverts and a chain of odd length returns the complement of what went in. The
bench holds ``scan_en`` and ``scan_mode`` at 1 and the resets released, runs
both clocks at 100 MHz with ``fab_clk`` 2.5 ns behind ``core_clk``, and shifts
a pseudo-random stream of its own into every chain. From the cycle in which a
chain has filled, every bit at its scan output is compared, for 64 bits beyond
the longest chain. A wrong length or polarity shows within a few bits, and
``check-scan-selftest`` also gives the bench one chain length that is one flop
too long, which it must reject.

``tests/cases/scan/make_netlists.py`` writes eight small stitched netlists with
the macro's ports. They use buffers, an inverter and a hold buffer in the scan
path, a clock gate opened by ``scan_en``, a flop output that also drives a
data port, a scan output joined by an assignment and one behind an AND gate
that ``scan_en`` opens.

.. list-table::
   :header-rows: 1

   * - sample
     - fault
     - outcome
   * - ``good``
     - none
     - pass
   * - ``broken``
     - a scan input of chain 5 tied low
     - tracer fails
   * - ``crossed``
     - chains 2 and 3 leave at each other's scan output
     - tracer fails
   * - ``wrong_clock``
     - a flop of chain 15 on ``core_clk``
     - tracer fails
   * - ``loose``
     - a scan flop on no chain
     - tracer fails
   * - ``gated``
     - chain 4 behind a clock gate that stays closed in shift
     - tracer fails
   * - ``gate_test_low``
     - chain 1 behind a clock gate whose test enable is tied low, opened by a
       functional enable that is high in shift
     - tracer fails
   * - ``out_gate_mode``
     - the output gate of chain 9 opened by ``scan_mode`` instead of
       ``scan_en``
     - tracer fails

Clock tree
----------

``scripts/clock_tree_report.tcl`` reads the final routed layout
(``build/layout/final/ilex_epu.def``), the ASAP7 Liberty of the flavours that
its cells use, the parasitics that sign-off extracted for the corner
(``build/signoff/ilex_epu/parasitics``) and the functional constraints, with
clocks propagated. ``check-clock-tree`` runs it in the layout tool, one
session per corner (slow, typical and fast), each under a time-out of 300 s.
A clock pin's arrival is the mean of its early and late arrival of the
rising edge, which is the tree's own delay without the margin of the
derates. For ``core_clk`` and ``fab_clk`` the report gives the number of
register clock pins, the least, mean and greatest arrival, the skew
(greatest minus least) and the worst offset from the mean of a port
register, one whose ``D`` or output reaches a port through buffers alone.
Clock gates are not counted as registers, and the macros' clock pins are
listed on their own. The insertion delay is the mean arrival, the figure
that sign-off's clocks check gives as latency.

The check fails when ``core_clk`` at SS has an insertion delay above 300 ps
or a skew above 40 ps, the plan's aims (``CLOCK_TREE_MAX_INSERTION`` and
``CLOCK_TREE_MAX_SKEW`` set them). It also fails when a file is missing, a
corner's Liberty, parasitics or constraints do not load, a used cell has no
Liberty, a clock driver has no parasitics, a line of the annotation report
is not understood, a register or macro clock pin sees no single clock, or a
session runs into the time-out. The offset of port registers is shown
against its aim of 30 ps but does not fail the check.
``check-clock-tree-selftest`` must see the check fail on a SPEF path that
does not exist, on a slow-corner SPEF cut after 2,000 nets (no clock
parasitics) and with the skew aim lowered to 1 ps, where the failure must
come from the skew comparison, and must see it pass with both aims at
1,000 ps.

The earlier version read each arrival through a report command whose
first argument it gave wrongly. Every one of 16,779 calls failed inside
the command handler at about 0.1 s, so a corner would have taken half an
hour and then found no arrival at all. It now reads the timer's worst path
at each clock pin, and a corner takes about 9 s.

Clock gating
------------

Clock gating throughout is one of the block's targets. The RTL instantiates a clock
gate in front of the port registers (``u_west_gate``, ``u_east_gate``),
each SRAM wrapper's read register (``u_read_gate``) and each lane's
datapath (``u_data_gate``), and synthesis infers one for every other
register enable that it can time. ``scripts/clock_gating.py`` counts how
many flops of a flat netlist end up behind a gate. From the ``CLK`` pin of
every flop it follows the clock net back through buffers and inverters to
the nearest ``ICG`` output, which makes the flop gated, or to a clock port,
which makes it ungated. The unit of a flop is the first level of its
instance name (both lanes are kept apart, as ``g_lane[0].u_lane`` and
``g_lane[1].u_lane``). The macros' clock pins are traced the same way and
listed on their own, outside the share.

Every ungated flop must match a row of ``scripts/clock_gating_reasons.tsv``,
which gives register name patterns and the design reason for each group
(for example a synchronizer stage, the enable of a clock gate, or a valid
bit that a bubble must clear). The script fails when:

- an ungated flop matches no reason,
- a clock pin traces to a net without a driver, a constant, a data port or
  a cell other than a buffer, inverter or clock gate,
- the netlist or the reasons table cannot be read, or the netlist is
  hierarchical,
- the netlist holds no flop or no clock gate,
- fewer than 95% of the flops are gated.

The floor of 95% comes from the run 14 figures below. The reasons table
excuses 482 flops (2.9%), all of them control. The floor allows 838
ungated flops, so it fails once about 360 more lose their gate. That is
fewer than a lane's digit buffers (512 flops) or the eight bank read
registers (1,024), which would be lost together if a gate wrapper or gate
inference dropped out. It leaves room for control logic to grow by about
three quarters. A lane adds about 6,000 flops with 116 of them ungated, so
one lane (about 96.6% by the same counts) and three lanes stay above the
floor. The one- and three-lane netlists were not run.

``check-clock-gating`` runs the script on the final netlist
(``CHECKS_FINAL``). ``make -f tools/checks.mk check-clock-gating
CHECKS_FINAL=build/synth/ilex_epu.v`` gives the synthesized netlist.
``check-clock-gating-selftest`` runs the samples in
``tests/cases/clock_gating``, and ``expected.tsv`` there gives the text of
the failure that each bad sample must show:

.. list-table::
   :header-rows: 1

   * - sample
     - fault
     - outcome
   * - ``good.v``
     - none, two stacked gates, a clock through two inverters, one
       synchronizer stage ungated
     - pass
   * - ``no_reason.v``
     - a data flop on the ungated clock
     - fails, no reason
   * - ``undriven_clock.v``
     - a clock pin on a net without a driver
     - fails
   * - ``logic_clock.v``
     - a clock gate made of an AND gate
     - fails
   * - ``data_clock.v``
     - a flop clocked from a data port
     - fails
   * - ``no_gate.v``
     - both clock gates replaced by buffers
     - fails, no clock gate
   * - ``low_share.v``
     - three excused flops of 23
     - fails, below the floor
   * - ``unreadable.v``
     - no ``endmodule``
     - fails, cannot read
   * - ``good.v`` with ``bad_reasons.tsv``
     - a reasons row without a tab
     - fails, cannot read the reasons

Figures
~~~~~~~

The script was run on the final netlist of run 14
(``6_final.v``, written at 04:06) and on the synthesized netlist that run
14's layout started from (``build/synth/ilex_epu.v``, written at 02:08).
Both give the same figures, because the clock tree adds only buffers and
inverters. Both pass.

.. list-table:: Flops behind a clock gate, run 14
   :header-rows: 1

   * - unit
     - flops
     - gated
     - share
   * - ``g_lane[0].u_lane``
     - 6,064
     - 5,947
     - 98.1%
   * - ``g_lane[1].u_lane``
     - 5,996
     - 5,881
     - 98.1%
   * - ``u_ahb_slave``
     - 189
     - 177
     - 93.7%
   * - ``u_bank_array``
     - 1,046
     - 1,024
     - 97.9%
   * - ``u_cdc``
     - 430
     - 412
     - 95.8%
   * - ``u_core_regs``
     - 86
     - 32
     - 37.2%
   * - ``u_decomposer``
     - 286
     - 262
     - 91.6%
   * - ``u_key_ingress``
     - 317
     - 283
     - 89.3%
   * - ``u_mac_combine``
     - 836
     - 831
     - 99.4%
   * - ``u_recombiner``
     - 1,484
     - 1,448
     - 97.6%
   * - ``u_reset_sync``
     - 2
     - 0
     - 0%
   * - ``u_sequencer``
     - 43
     - 0
     - 0%
   * - total
     - 16,779
     - 16,297
     - 97.13%

The netlists hold 908 clock gates. Every one of them is the nearest gate
of some flop, and 424 sit behind another gate, all of them inferred gates
behind a lane's data gate (214 in lane 0 and 210 in lane 1). The largest ungated groups are the lane control (190
flops), the beat and request counters (59) and the phase control of the
sequencer and stream units (50).

All 14 SRAM macros are clocked from ``core_clk`` without a gate, because
the flow hangs their clock pins on the ungated tree (floorplan notes,
section SRAM clocks). Each macro's ``ce_in`` carries its request, which
keeps an idle macro from reading or writing.

44 ungated flops have an enable of their own in the RTL that synthesis
did not turn into a gate: ``u_core_regs.product_count`` (32 bits), the
table address, select and write bits, and the AHB slave's ``write`` and
``ctrl_run``. They change at most once per product, transfer or table
load. The check counts structure only and gives no power figure.

Grade description
-----------------

The 1.6 GHz grade's design description, ``design_1600.json``, is generated from
``design.json`` by ``scripts/grade_design.py`` (core clock 0.625 ns, and
``+period_ns=0.625`` on every bench run). ``make grade-design-check``, which
``make test`` runs first, fails when the committed file is not what the script
gives, and must fail on a copy whose bench runs lack the grade's period.

``make grade-pins-check`` compares ``flow/pins_1470.tcl``, release 1.0's pin
placement written by ``scripts/fixed_pins.py``, with the pin placement of
1.0's built layout, and must fail on a copy with one pin moved. It passed
against run 25's 1.0 layout, and the copy failed as it must. It needs 1.0's
layout, so ``make checks`` does not run it.

ECO descriptions
----------------

``eco/design_eco1.json`` and ``eco/design_1600_eco1.json`` are generated by
``scripts/eco_design.py`` and ``scripts/grade_design.py`` from ``design.json``.
``make eco-design-check`` fails when either differs from what the scripts give,
and must fail on a copy of the first without the ECO's ``+then`` cases. CI runs
it.

Running
-------

.. list-table::
   :header-rows: 1

   * - target
     - input
   * - ``check-xrtl``
     - the RTL that ``design.json`` lists
   * - ``check-xrtl-fault``
     - a patched copy of the RTL, must fail
   * - ``check-idle-fault``
     - a copy of the RTL with bank D2 requested in every cycle, on which the
       testbench must stop at the SRAM rule
   * - ``check-clock-stop-fault``
     - a copy of the RTL with lane 1's data clock gate always open, on which
       the testbench must stop at the scratch's write data rule
   * - ``check-xnetlist``
     - ``build/synth/ilex_epu.v`` (``CHECKS_SYNTH``)
   * - ``check-xfinal``
     - the final netlist (``CHECKS_FINAL``)
   * - ``check-vt``
     - the final netlist (``CHECKS_FINAL``), or a DEF
   * - ``check-vt-synth``
     - ``build/synth/ilex_epu.v``
   * - ``check-vt-selftest``
     - ``tests/cases/vt_share``
   * - ``check-scan``
     - the final netlist (``CHECKS_FINAL``)
   * - ``check-scan-selftest``
     - the eight sample netlists
   * - ``check-clock-tree``
     - the final layout and sign-off's parasitics, three corners
   * - ``check-clock-tree-selftest``
     - a missing SPEF, a SPEF without the clock nets and a 1 ps skew aim,
       which must fail, and aims of 1,000 ps, which must pass
   * - ``check-clock-gating``
     - the final netlist (``CHECKS_FINAL``)
   * - ``check-clock-gating-selftest``
     - ``tests/cases/clock_gating``
   * - ``checks``
     - all of the above

``make checks`` runs every check even when an earlier one fails, writes each
log to ``build/checks`` and ends with the list of failures.

Status
------

``make checks`` on the layout of run 16, the clean-checkout sign-off run
(07:01 to 07:02), with sign-off's parasitics of the same layout. The clock
stop fault was added after it and passed in the release run (run 18), as
did every other check:

.. list-table::
   :header-rows: 1

   * - check
     - input
     - result
   * - ``check-xrtl``
     - RTL with both lanes
     - pass, all six runs
   * - ``check-xrtl-fault``
     - patched RTL
     - pass, the bench fails on the patch
   * - ``check-idle-fault``
     - RTL with bank D2 requested in every cycle
     - pass, the testbench stops at the rule on D2
   * - ``check-clock-stop-fault``
     - RTL with lane 1's data clock gate always open
     - pass in run 18, the testbench stops at the scratch's write data
   * - ``check-xnetlist``
     - synthesized netlist, 76,064 cells
     - pass, all six runs
   * - ``check-xfinal``
     - final netlist
     - pass, all six runs
   * - ``check-vt``
     - final netlist, 89,339 cells
     - pass, 12.20% SLVT
   * - ``check-vt-synth``
     - synthesized netlist
     - pass, 9.26% SLVT
   * - ``check-vt-selftest``
     - test cases
     - pass, both heavy inputs rejected
   * - ``check-scan``
     - final netlist
     - pass, 16 chains of 16,769 flops traced and shifted
   * - ``check-scan-selftest``
     - sample netlists
     - pass, every fault and the wrong length caught
   * - ``check-clock-tree``
     - final layout, three corners
     - pass
   * - ``check-clock-tree-selftest``
     - missing and cut SPEF, aims of 1 ps and 1,000 ps
     - pass
   * - ``check-clock-gating``
     - final netlist
     - pass, 16,297 of 16,779 flops gated (97.13%)
   * - ``check-clock-gating-selftest``
     - sample netlists
     - pass

.. list-table:: Clock tree report, run 16 (ps)
   :header-rows: 1

   * - clock
     - corner
     - registers
     - least
     - mean
     - greatest
     - skew
     - worst port register offset
   * - ``core_clk``
     - SS
     - 16,374
     - 270.5
     - 282.4
     - 295.3
     - 24.8
     - 6.0
   * - ``core_clk``
     - TT
     - 16,374
     - 198.9
     - 208.2
     - 220.4
     - 21.5
     - 3.9
   * - ``core_clk``
     - FF
     - 16,374
     - 158.7
     - 166.9
     - 179.0
     - 20.3
     - 3.6
   * - ``fab_clk``
     - SS
     - 405
     - 149.8
     - 160.3
     - 166.5
     - 16.7
     - 4.8

Sign-off's clocks check on the same layout gives a latency of 282 ps, a
skew of 24.8 ps and port registers within 10.5 ps of the mean for
``core_clk`` at SS. The report counts 155 core and 24 fabric port
registers, fewer than sign-off, because it takes only those that reach a
port through buffers alone.

The four-state check of the final netlist failed on the layout of run 13.
Chain 8 ended there on ``g_lane[1].u_lane.mac_restart[1]``, which the reset
clears and which then loads ``mac_first[2]`` in every cycle, so
``scan_out[8]`` was unknown from about 4 ns after the resets release. Since
run 14 every scan output passes an AND gate with ``scan_en``, and the check
passes.

``make checks GRADE=1600``, which ``make signoff GRADE=1600`` runs after
sign-off, passed every check on the 1.6 GHz grade's layout on 1.0's pins in
run 30, the grade's clean-checkout sign-off run: SLVT share 22.06% of 87,667
cells, the clock gating share 97.13%, scan shift through all 16 chains, and
the clock tree report with 229.1 ps insertion and 35.8 ps skew for
``core_clk`` at SS and port registers within 19.7 ps of the mean, each check
with its self-test. Release 1.1's grade passed the same in run 24 (SLVT share
16.52% of 87,358 cells, 220.9 ps and 33.3 ps).

Hand-off views
--------------

``make handoff`` writes the views for chip integration into
``build/handoff`` (``HANDOFF_DIR``) and then checks them. A failed check
fails the target. The views come from the flow's routed results, or from a
folder with the same files that ``HANDOFF_LAYOUT`` names. Intermediate files
and logs go to ``build/handoff_work``.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``ilex_epu.gds``
     - the routed layout with the kit's cells. The SRAM macros are LEF only
       in the kit, so each gets its outline and its pin shapes and labels
       from its LEF. Their obstructions are left out, since a drawn
       obstruction would join all pins of its layer.
   * - ``ilex_epu.lef``
     - the abstract with the 529 signal pins as placed (west and east edges
       on M4, north and south on M5), ``VDD`` and ``VSS`` on M9, and
       obstructions over the whole die on M1 to M8. M8 is blocked as well
       because the block's own M8 straps cover the core, and M9 stays open
       for the top's straps onto the supply pins.
   * - ``ilex_epu.v``
     - the final netlist with the 16 scan chains
   * - ``ilex_epu_SS.spef``, ``_TT``, ``_FF``
     - one extraction of the routed layout with the kit's rules
       (``rcx_patterns.rules``) and the database's cut resistances. The
       rules hold one process corner, so the three files are the same.
   * - ``ilex_epu_SS.lib``, ``_TT``, ``_FF``
     - the timing model of mode ``func``, library ``ilex_epu_SS`` (and so
       on), cell ``ilex_epu``, written one corner a session
   * - ``ilex_epu_func_SS.sdc`` to ``ilex_epu_shift_FF.sdc``
     - the constraints of each mode at each corner
   * - ``scan_chains.txt``
     - chain, position and flop of every scan stage, as the layout stitched them
   * - ``model/``
     - ``arith.py``, ``epu_model.py`` and a note on how to run them

The models are written from the functional SDC with the tree built and
``views`` set, so there is no input driver and the input slew is an index of
the model's tables. The arcs refer to the clock pins and include the tree.
What the model does with clock latency was tried on the SS session: a
source latency of 100 ps on ``core_clk`` left the model unchanged, and a
network latency of 50 ps replaced the tree in every arc. The clocks are
therefore propagated and carry no latency. The setup and hold checks of the
model include the 5% derates, but its clock-to-output arcs are nominal
delays, so the top must apply its own derates to the macro, as sign-off
does. The model keeps no exception with ``-to``, and the two-cycle path of
the reset release into ``key_ready``, ``ct_tready`` and ``res_tvalid``
would bind those outputs in one cycle (-87 ps on ``res_tvalid`` at SS). The
synchronizer's last stage is disabled for the model, and the flat timing of
sign-off covers that path.

The implementation SDCs choose the register nearest the mean clock arrival
again at each corner, so the hand-off SDCs are written for each mode and
corner, in a session of that corner. ``write_sdc`` names the chosen register
as ``-reference_pin``, so the files source nothing. With the SS file timed
at TT and FF, the worst hold slack was 1.2 ps and 1.0 ps off the
implementation SDC's, which is why one file per corner is handed off.

Clock insertion that each model carries for its clock pins, for a rising
clock edge at the smallest clock slew of the tables, on the layout of run 16
(ps):

.. list-table::
   :header-rows: 1

   * - library
     - ``core_clk`` min
     - ``core_clk`` max
     - ``fab_clk`` min
     - ``fab_clk`` max
   * - ``ilex_epu_SS``
     - 226.7
     - 268.0
     - 116.0
     - 143.9
   * - ``ilex_epu_TT``
     - 166.8
     - 202.2
     - 89.3
     - 112.4
   * - ``ilex_epu_FF``
     - 133.0
     - 166.1
     - 74.0
     - 94.0

Pins
~~~~

``scripts/check_handoff_pins.py`` compares the LEF's pins with the
netlist's ports and with the labels of the top cell in the GDS. It fails
when a port has no pin or a pin no port, when a direction differs, when a
pin has no label or a label no pin, when a label is not on its pin's layer,
when a pin lies inside the die, or when ``VDD`` and ``VSS`` are not power
and ground pins on M9 with M9 labels. It prints the pins by edge and layer.
The self-test renames ``key_ready`` in a copy of the LEF, turns ``irq``
into an input in another, and takes the label of ``key_valid`` out of a copy
of the GDS, and all three must fail.

Footprint
~~~~~~~~~

The 1.6 GHz grade must keep release 1.0's footprint, so with ``GRADE=1600``
``handoff-check-footprint`` compares the grade's LEF with 1.0's hand-off LEF
(``build/handoff/ilex_epu.lef``). ``scripts/check_handoff_footprint.py``
reads the macro of both files statement by statement and compares the
``SIZE``, ``FOREIGN`` and ``CLASS`` (and ``ORIGIN`` or ``SYMMETRY`` where
given), the obstructions, and every pin by name with its direction, use,
and the layer and coordinates of each shape in each port. Coordinates must
be equal, with no tolerance. ``VDD`` and ``VSS`` are pins like the others,
so every M9 strap is compared too. The check fails on any difference, on a
statement that it does not understand, on a file that ends early and on a
macro without a size. It counts the pins that differ by kind (moved,
reshaped, on another layer, with other shape counts or other attributes)
and names the first 20 with their shapes in both files. When 1.0's LEF is
missing, the check fails and says that ``make handoff`` writes it.

``handoff-selftest-footprint`` writes three copies of 1.0's LEF, each of
which must fail against 1.0's LEF:

.. list-table::
   :header-rows: 1

   * - copy
     - change
     - required failure
   * - ``footprint_moved.lef``
     - ``key_valid`` moved 0.96 um along the west edge
     - exactly one pin differs, ``key_valid`` moved
   * - ``footprint_strap.lef``
     - the first ``VDD`` strap left out
     - ``VDD`` has 25 shapes against 26
   * - ``footprint_size.lef``
     - the die 0.054 um wider
     - the macro ``SIZE`` differs

Both targets are part of the grade's ``handoff-checks`` only. The
comparison was run on the hand-off LEFs of runs 25 and 30:

.. list-table::
   :header-rows: 1

   * - LEF against 1.0's
     - result
   * - 1.0's own
     - pass, 531 pins with 581 shapes, die 281.88 x 187.92 um
   * - the grade of release 1.1
     - fail, 503 of 531 pins moved along their edges, none on another
       layer, supplies, size and obstructions equal
   * - the grade of release 1.2 (run 30)
     - pass, 0 of 531 pins differ, supplies, size and obstructions equal
   * - the three self-test copies
     - each fails as required

Timing models
~~~~~~~~~~~~~

``scripts/check_handoff_timing.tcl`` times each corner twice. The flat
session reads the netlist and the SPEF, times the functional SDC, and
converts every port budget into a delay at the clock port: the budget plus
the reference register's late arrival for input setup and its early arrival
for input hold, and the other way round for outputs. It then times the flat
layout with the converted budgets. The model session wraps the model's cell
in a top with the same ports and times it with the same converted budgets,
without the constraints that name inner cells (the SRAM derates and the
reset synchronizer's multicycle path). Both are done once without the input
driver and once with it. Both sides leave out the paths that the model
leaves out: the reset synchronizer's last stage is disabled, as it is when
the views are written, and the paths between the two asynchronous clocks
are false, because their maximum delays ignore the clock tree while the
model's arcs include it. A first timing of the flat layout with every path
gives the slack of the ports that those paths bind, which is printed and
not compared. Without that, ``ahb_hresetn`` showed 38 ps more setup slack
in the model than flat at SS (its copy into the core half's reset
synchronizer), and ``key_ready`` 4.6 ps more hold (the reset release).
``scripts/check_handoff_timing.py`` then compares each port's setup and
hold slack:

- Without the driver, model and flat must agree within 1 ps. The model has
  one arc per port and edge, with no common clock path at a port, so it
  leaves nothing out there but table interpolation. The largest difference
  was 0.4 ps.
- The flat timing with the reference register gives back the pessimism of
  the clock path that the register shares with each output's launch
  register. The model cannot, so its slack may be lower by at most the
  reference register's spread of early and late arrival.
- With the driver, every model slack must be at least 0, which holds every
  budget of the SDC. The difference to the flat layout is printed but not
  judged, because the model sees the port net as one capacitance.

``core_rst_n`` is bounded by a maximum delay that ignores the clock tree,
while the model's arcs include the tree, so it is listed and not compared.
The self-test times the FF model with the SS budgets against the SS flat
layout, which must fail on the comparison, and cuts the SS report short,
which must fail as a session that did not finish.

Constraints
~~~~~~~~~~~

``scripts/check_handoff_sdc.tcl`` reads the kit's LEFs, the corner's
Liberty, the netlist and the SPEF, and then the hand-off SDC, in a fresh
session. It records the worst setup and hold slack and every port's slack,
changes to a new mode, which starts without constraints, and does the same
with the implementation SDC. ``scripts/check_handoff_sdc.py`` fails when the
hand-off SDC sources or names another file, when anything warns before the
end of its read, when a worst slack or a port slack differs by more than
0.01 ps, or when both files count a clock's budgets from different
registers. The self-test gives three copies of the functional SS file that
must fail: one that sources sign-off's ``sdc.tcl``, one that names a
missing port, and one with 400 ps instead of 440 ps on ``key_data``.

Results
~~~~~~~

``make handoff`` on the routed layout of run 16 (the flow's own results in
the working folder, byte for byte the layout of the clean-checkout run)
took 5.4 minutes with four threads from an empty folder. Every check and
self-test passed.

.. list-table:: Model against the flat layout, run 16 (ps)
   :header-rows: 1

   * - corner
     - port checks
     - largest model - flat
     - largest shortfall against the reference register, and its bound
     - worst setup with the driver
     - worst hold with the driver
   * - SS
     - 828
     - -0.65 (``ct_tready`` setup)
     - 5.9 of 39.2
     - 30.1 (``key_data``)
     - 16.9 (``scan_in``)
   * - TT
     - 828
     - -0.38 (``ct_tready`` setup)
     - 16.9 of 28.2
     - 84.3 (``key_data``)
     - 9.5 (``ahb_hwdata``)
   * - FF
     - 828
     - -0.30 (``ct_tready`` setup)
     - 10.6 of 22.9
     - 112.4 (``key_data``)
     - 5.5 (``ahb_hwdata``)

With the driver, model and flat slacks differed by up to 6.2 ps at SS, 4.4
ps at TT and 3.5 ps at FF (``ct_tdata`` bits). The paths left out of the
comparison bound two ports flat: ``ahb_hresetn`` setup at 262.6, 331.6 and
367.7 ps against 301.1, 363.0 and 392.3 ps without them, and ``key_ready``
hold at 63.4 ps against 68.1 ps at SS and 47.1 against 49.2 ps at TT.

The converted budgets count an output's setup from the reference register's
early arrival. Sign-off's timer, on the same layout and parasitics, counts it
from the register's late arrival and credits no common clock path, which is
lenient by the register's spread less the credit, about 30 ps at SS. On the
1.6 GHz grade of run 22 that made the difference: sign-off gave ``key_ready``
+27.3 ps of setup at SS, and this check failed it with the model at -1.9 ps
with the driver. The grade's SLVT output buffers (run 23) bring the model to
+2.4 ps, and every hand-off check of the grade then passes.

.. list-table:: Hand-off SDC against the implementation SDC, run 16 (ps)
   :header-rows: 1

   * - corner
     - ``func`` setup
     - ``func`` hold
     - ``shift`` setup
     - ``shift`` hold
   * - SS
     - 20.88
     - 16.22
     - 4,467.03
     - 16.22
   * - TT
     - 84.51
     - 9.95
     - 4,586.78
     - 9.95
   * - FF
     - 112.76
     - 5.69
     - 4,664.45
     - 5.69

Both SDCs gave these worst slacks, and every port slack agreed to 0.00 ps.
The pin check found 529 ports, 529 signal pins and 529 labels, with 131 pins
on the west edge and 262 on the east on M4, and 102 on the north edge and 34
on the south on M5.

These sessions use the hand-off SPEF. Sign-off extracts its own with the
same rules and another extractor, and reports +28.9 ps of setup at SS and
+6.7 ps of hold at FF on the same layout (run 16). On run 14's layout the
hand-off SPEF had 104,609 nets against sign-off's 104,515, and timed with
sign-off's SPEF in the same kind of session the SS setup slack was 31.1 ps
instead of 26.1 ps. The GDS
and the LEF were not run through DRC or LVS, and no top-level placement of
the abstract was tried.

ECO routing
-----------

``flow/eco1.tcl`` ends with a check of its own. The router's count of
violations is no measure there, since it takes in the held wires that cross
the blockages kept around the clock wires while it runs. Once those blockages
are gone and every held wire is back, the script checks the whole layout
against the technology's rules into ``6_eco_drc.rpt`` in the ECO variant's
reports, counts the violations in it, and stops the stage with an error on any,
and on any line of the report that is not part of a violation's entry. This is
not sign-off's routing check, which judges the final DEF in its own run.

On both grades' layouts it found no violation (run 36). A copy of the script
that checked before the blockages were removed stopped with 240,229
violations on 1.0's layout, as it must (run 36). The reading of the report was
tried on three files: an empty report passes, the router's report from 1.0's
ECO with its 228,340 entries stops with that count, and a one-entry report
with an extra summary line stops on that line.

Three-lane probe
----------------

The bench reads nothing inside the engine, because sign-off also runs it on
netlists, so three properties that the specification states at three lanes
are checked by a probe bound into the derivative's RTL (``lanes3/ilex_epu_probe.sv``).
It watches the workload run and both stall runs, samples at the falling edge
of ``core_clk``, and prints one line a property and ``PROBE PASS`` or ``PROBE
FAIL``:

- Every key word accepted at the ports reaches its lane's accumulator within
  8 core cycles, with the bin, group and last-term tags of its beat. A word
  that never arrives fails.
- Lane 2's gated data clock has no edge while the sequencer is in MAC.
- No bank has two users (the three lanes, the decomposer, the combiner and the
  recombiner) in one cycle.

A run that sees no key word, no MAC cycle, no edge of lane 2's clock or no bank
access fails too, and each run has a time-out of 300 s. The self-test patches
three copies of the RTL (``tests/faults/key_word_late.patch``,
``lane2_clock_open.patch`` and ``bank_select_shared.patch``) and passes only
when each fails the workload run on its own property with the figure that its
patch gives and passes the other two. The probe follows a key word through
the valid bit and tags that travel with it, so a delay on the word's data
alone would not be seen; the bench's result check would then fail.

In run 48, on ECO 2's RTL, every key word took 6 cycles, lane 2's clock was
open in none of the 16,476 MAC cycles of the workload, and no bank had two
users in any run.

