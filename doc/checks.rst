Ilex-EPU own checks
===================

The macro must leave reset with every control output at a known level, use
SLVT on at most 25% of its cells, and shift all sixteen scan chains. Sign-off
measures none of these, so we check them with short scripts of our own. Each
check also runs on an input that it must reject, and a check that cannot run
(a missing file, tool or report line, a crash or a time-out) fails.

The make targets are in ``tools/checks.mk``, which names the simulator and its
options. Every run writes under ``build/checks`` and uses at most four threads.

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
``QN`` to the next, until it reaches the scan output. Other loads of a flop's
output are ignored. The tracer fails on a chain that:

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

``tests/cases/scan/make_netlists.py`` writes seven small stitched netlists with
the macro's ports. They use buffers, an inverter and a hold buffer in the scan
path, a clock gate opened by ``scan_en``, a flop output that also drives a
data port, and a scan output joined by an assignment.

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

Clock tree
----------

``scripts/clock_tree_report.tcl`` reads the final routed layout
(``build/layout/final/ilex_epu.def``), the ASAP7 Liberty of the flavours that
its cells use (LVT and SLVT in the current layout), the parasitics that
sign-off extracted for the corner (``build/signoff/ilex_epu/parasitics``) and
the functional constraints, with clocks propagated. ``check-clock-tree`` runs
it in one OpenROAD session per corner: slow (SS), typical (TT) and fast (FF).
For ``core_clk`` and ``fab_clk`` it gives the number of register clock pins,
the least, mean and greatest insertion delay (late arrival of the rising edge
at the clock pin, derates included), the skew (greatest minus least), and the
worst offset from the mean of a port register, one whose ``D`` or output
reaches a port through buffers alone. Clock gates are not counted as
registers, and the macros' clock pins are listed on their own.

The check fails when ``core_clk`` at SS has an insertion above 300 ps or a
skew above 40 ps, the plan's aims (``CLOCK_TREE_MAX_INSERTION`` and
``CLOCK_TREE_MAX_SKEW`` set them), and when a file is missing, a corner's
Liberty, parasitics or constraints do not load, a used cell has no Liberty,
or a clock reaches no register. The offset of port registers is shown
against its aim of 30 ps but does not fail the check.
``check-clock-tree-selftest`` must fail twice: on a SPEF path that does not
exist, and with the skew aim lowered to 1 ps.

The report has not completed a session yet. On the final layout it stops
making progress after the Liberty is read, before the parasitics are loaded,
and the cause is not found. Only the missing-SPEF case of the self-test has
been seen to fail as it should. Until the report runs, it is left out of
``make checks``, and the clock figures come from sign-off's clocks check on the
recorded run (insertion 299 ps and skew 40.3 ps for ``core_clk`` at SS, port
registers within 17.3 ps of the mean).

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
     - the seven sample netlists
   * - ``check-clock-tree``
     - the final layout and sign-off's parasitics, three corners
   * - ``check-clock-tree-selftest``
     - a missing SPEF and a 1 ps skew aim, must fail
   * - ``checks``
     - all of the above

``make checks`` runs every check even when an earlier one fails, writes each
log to ``build/checks`` and ends with the list of failures.

Status
------

.. list-table::
   :header-rows: 1

   * - check
     - input
     - result
   * - ``check-vt-selftest``
     - test cases
     - pass, both 60% inputs rejected
   * - ``check-scan-selftest``
     - sample netlists
     - pass, all six faults and the wrong length caught
   * - ``check-xrtl-fault``
     - patched RTL
     - pass, ``ct_tready`` reported unknown
   * - ``check-xrtl``
     - RTL with both lanes
     - fails, ``res_tlast`` unknown in all six runs, every other output known
   * - ``check-xnetlist``
     - synthesized netlist, 77,578 cells
     - fails, ``res_tlast`` unknown in all six runs, every other output known
   * - ``check-vt-synth``
     - synthesized netlist
     - pass, 12.35% SLVT (9,579 of 77,578 cells)
   * - ``check-vt``
     - trial layout after global routing, 101,746 cells
     - pass, 15.92% SLVT (16,197 cells)
   * - ``check-scan``
     - the same trial layout
     - fails, 871 of the 890 clock gates on the chains have their test enable
       tied low
   * - ``check-xfinal``
     - the same trial layout
     - fails, ``res_tlast`` and 8 of the bits of ``scan_out[14:0]`` unknown
       in all six runs

``res_tlast`` is unknown after reset because the recombiner's last-beat
register loads bit 128 of the output queue's entry 0, which has no reset,
whenever the output register is free, and it is free after reset. All six RTL
runs passed on a copy in which that register loads the bit only with a valid
entry behind it (``out_last <= next_valid & next_entry[128]``). The fix belongs
in the recombiner, and the miss stands until then.

The clock gates that synthesis infers leave it with their test enable tied low,
and the trial layout had not yet joined them to ``scan_en``. Its sixteen chains
trace whole, 15 of 1,092 flops and the fabric chain of 400, 16,780 flops in all.
In the shift simulation of that netlist every chain returned X. A scratch copy
with the 871 test enables joined to ``scan_en`` shifted every bit of every chain
correctly, and the whole scan check took about 14 s at this size.

In functional mode a scan output shows the last flop of its chain. In the trial
layout eight of the core chains end on a datapath flop without reset, so those
scan outputs stay unknown after reset. Each chain must end on a flop that the
reset clears, or its scan output must be held low outside shift.
