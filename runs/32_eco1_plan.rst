ECO 1: plan and first ECO on both released layouts
===================================================

ECO 1 adds STATUS.STOPPED and revision 1 in ID (the Ilex-EPU interface, section Registers) to the released
layouts of both grades, without a new synthesis of the released RTL. This record gives the plan that the ECO's
targets come from and the first runs of ``flow/eco1.tcl`` on release 1.0's routed database (``build/layout``)
and on release 1.2's grade (``build/grade_1600``, the database of run 31), judged by sign-off with ``--only``.
The bench of the patched copy was not yet final, so no whole sign-off run was made here.

Plan
----

Both changes add one term to the next-state function of a register that exists:

- ``u_core_regs.answer_data[4]`` gets ``select == STATUS`` and the seven registers of STOPPED. The register is
  behind the clock gate of ``request_valid``, so its old next-state net is ORed with the new term, and the
  gate's enable needs no change.
- ``u_ahb_slave.read_out[4]`` gets a read of ID in the decode state: ``address == 0``, ``size == 2``,
  ``write == 0`` and ``state == DECODE``, gated by the fabric reset, because the register has a synchronous
  reset.

Every register that the terms read is an ``SDFHx1`` or ``DFFHQNx1`` with only an inverted output, so the gates
take the inverted values. The ECO adds no register, so the scan chains and the clock tree stay as they are.
From the gate table in the script the plan is 16 gates (5 for STOPPED, 11 for ID), no start cell removed,
resized or moved, and 51 nets routed again: the 16 new nets, 32 register outputs that gain a gate input, the
two old next-state nets, and one net of the fabric reset tree. These are the ``[[goal]]`` targets of
``signoff/ilex_epu_eco1.toml`` and ``signoff/ilex_epu_1600_eco1.toml``. A trial of the script on 1.0's
database was made while it was written, before the goals stood in the configurations; it gave the planned
figures.

The script places each gate at the centre of the pins that it joins, holds every cell of the start database
while the detailed placer legalizes the new ones, puts back each filler at its own place and name unless a new
gate covers it, fills the gaps beside the gates, and routes the nets whose pins changed after taking their
wires away. The flow's final report and GDS merge then write the final views from the edited database, so
the extraction and the GDS are made as in the base flow.

Results
-------

Both ECOs took 9 s for the script and 24 s for the final report and GDS merge, on four threads. The router
left no violation. A second run of the 1.0 ECO gave the same final DEF, byte for byte.

.. code-block:: text

   [INFO FLW-0976] ECO: eco_stop_bit    AO21x1_ASAP7_75t_L at (103.788, 96.390) um, 0.1 um from its first place
   [INFO FLW-0976] ECO: eco_id_bit      AO21x1_ASAP7_75t_L at (14.796, 116.370) um, 8.7 um from its first place
   [INFO FLW-0977] ECO: 104702 fillers put back, 18 displaced by new gates: ...
   [INFO FLW-0978] ECO: 51 nets routed again: ...

   PASS  frozen       5 of 5 items passed, 198 s
           pass pins: 0 changes
           pass pin_order: 0 changes
           pass outline: 0 changes
           pass clock_tree: 0 changes
           pass placement: 0 changes
   figures: cells_added=16 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=51

The frozen check counts no filler, so the 18 fillers (22 in the grade) that the gates displaced do not show in
``cells_removed``. A comparison of the two DEFs found 35 nets with other wiring than before and 16 new ones,
exactly the planned 51, and no clock net among them. On the grade sign-off's frozen check counted 52 nets
routed again, one over the plan; this record first missed it, and run 33 gives the cause.

Equivalence was proved for both ECO'd netlists against the patched RTL (``make eco-equiv-layout``, 1 min 40 s
and 1 min 32 s) and for 1.0's against the patched synthesis (``make eco-equiv-synth``, 1 min 35 s). As a check
of the comparison, 1.0's released netlist against the patched RTL ended without a proof (exit 2, after 14
minutes), which fails the rule. Sign-off's ``equiv``, ``rtl``, ``structure``, ``crossings``, ``placement``,
``routing``, ``grid``, ``macros``, ``electrical``, ``slack`` and ``clocks`` passed on both ECO'd layouts, and
``drc``, ``lvs``, ``corners``, ``parasitics``, ``sdc``, ``constrained``, ``exceptions`` and ``size`` on 1.0's.
``make handoff`` built 1.0's ECO'd views; every hand-off check passed and their LEF equals 1.0's in all 531
pins.

.. list-table:: Before and after, sign-off's slack check
   :header-rows: 1

   * - figure
     - 1.0 released (run 31)
     - 1.0 with ECO 1
     - grade released (run 31)
     - grade with ECO 1
   * - setup slack at SS
     - +28.9 ps, ``key_data[45]``
     - +26.8 ps, ``key_data[45]``
     - +9.2 ps, ``key_data[93]``
     - +10.9 ps, ``key_data[93]``
   * - hold slack at FF
     - +6.7 ps
     - +6.6 ps
     - +2.56 ps, ``key_valid``
     - +2.52 ps, ``key_valid``
   * - core clock insertion at SS
     - 282.4 ps
     - 282.4 ps
     - 229.1 ps
     - 229.1 ps
   * - cells placed
     - 89,339
     - 89,355
     - 87,667
     - 87,683
   * - wire length
     - 788,000 um
     - 788,555 um
     - 819,664 um
     - 820,262 um

The ECO touches no port path, and the key stream inputs' data paths have the same cells and delays before and
after. Their slack moved because sign-off counts the port budgets from the port registers' mean clock arrival,
through the register whose arrival is nearest to it. At 680 ps that register changed from one clocked at
303.9 ps to one at 306.4 ps, while the mean moved by less than 0.01 ps: the extracted load of two clock nets
near the new wires changed by up to 0.1 fF. In the grade, ``clknet_3_0__f_core_clk``, which feeds the tree of
``key_valid``'s register, carries 0.34 fF more where new wires pass it, and that register is clocked 0.2 ps
later. The reference register moved too, so hold at ``key_valid`` fell by 0.04 ps and setup at the key stream
inputs rose by 1.7 ps.

A variant that kept the old wires of the 35 nets and routed only their new branches (the router's wiring check: no
fault) was tried on the grade to disturb fewer wires. Sign-off read +10.5 ps setup and +2.10 ps hold, worse at
``key_valid``, so the script routes the touched nets anew.

Not run here: the bench, coverage, mutants, gate-level simulation, power and drop of either ECO level, and the
grade's ECO'd DRC, LVS and hand-off views. Those follow with the final bench of the patched copy.
