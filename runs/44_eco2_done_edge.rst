ECO 2 on both grades, and the narrower fabric-to-core bound
===========================================================

A STATUS read whose core-side sample fell at the edge at which IDLE rises after a product read 0x01 (0x11 in
revision 1): IDLE, or IDLE and STOPPED, without DONE. The recombiner's done pulse sets the sequencer's idle
register directly, and DONE and PRODUCT_COUNT were set from a copy of that pulse, ``product_done_q``, one edge
later. The functional constraints also bounded every fab_clk to core_clk path by 1,250 ps, which only
``ahb_hresetn`` needs. This run made ECO 2 and the narrower bound on the working tree that became commits
``9e30411`` to ``4c69f8e``, on a new machine with an empty ``build/``.

Released layouts and the constraints
------------------------------------

Synthesis of release 1.0 from the changed constraints gave another netlist: 77,012 cells against 76,078, with
the synthesis tool's estimate missing 680 ps by 29 ps on the reset paths from ``ahb_hresetn`` into the fabric
synchronizers, which it timed against the new one-core-period bound (the tools' notes). The released layouts
could therefore not be rebuilt from the changed file, so synthesis and the flow of both two-lane grades read a
copy of the released constraints (``constraints/released/``, chosen by ``BUILD_SDC``), whose only change is its
crossing comment. With it:

.. code-block:: text

   make layout; make layout GRADE=1600          (side by side, 4 threads each)
   build/layout/final/ilex_epu.def              cb7b3e48f16b1e63...  equal to a clone of 582f03b
   build/layout/final/ilex_epu.v                24e74a2a22dfa151...  equal
   build/grade_1600/layout/final/ilex_epu.def   60ae0cb5d47446e0...  equal
   build/grade_1600/layout/final/ilex_epu.v     f645577ab0d676a4...  equal

The GDS files differ from the clone's only in the time stamps of their structures (836 bytes of 137,618,386).
ECO 1, with its procedures moved to ``flow/eco_common.tcl``, built both grades' ECO 1 DEFs and netlists equal to
the clone's too.

ECO 2
-----

``flow/eco2.tcl`` on ECO 1's routed database of each grade:

.. code-block:: text

   1.0    ECO: rebuffer7280/A moved from _1446_ to net2280, load at (170.424, 95.715) um
          ECO: hold15988/A stays on _1446_ as the scan path
          ECO: 2 nets routed again: _1446_ net2280
          ECO: no violation after routing
   grade  ECO: u_sequencer.recomb_start_q$_DFF_P_/SI stays on _1446_ as the scan path
          ECO: rebuffer2296/A moved from _1446_ to net10065, load at (144.504, 97.875) um
          ECO: 2 nets routed again: _1446_ net10065
          ECO: no violation after routing

On 1.0 the new driver is an inverter of the done register's tree by the sequencer, about 6 um from the load; on
the grade it is a buffer by the recombiner, about 125 um from it, whose other loads are the sequencer's. Each
grade's ECO took about 6 minutes on 4 threads.

Sign-off, by check, with the changed constraints (``--only``, each in a folder of its own):

.. list-table::
   :header-rows: 1

   * - check
     - 1.0, revision 1
     - grade, revision 1
   * - frozen against the released DEF
     - 5 of 5; 16 cells added, 0 removed, resized or moved, 53 nets routed again
     - 5 of 5; the same
   * - slack
     - 42 of 42; +29.1 ps setup at SS, +6.3 ps hold at FF
     - 42 of 42; +10.2 ps setup at SS, +2.65 ps hold at FF
   * - electrical
     - pass
     - pass
   * - lock, design, bench (1.0's configuration)
     - 3 of 3, 14 of 14, 16 of 16; RTL runs 39.8 s in all
     - not run alone

ECO 1's figures were +28.2 / +6.3 ps and +10.2 / +2.65 ps, and its targets 16 cells and 51 nets.

Test of the mend
----------------

The new test, ``+test=stalls +seed=1 +then=done_edge``, run by the simulator on revision 1's RTL without ECO 2's
change and with ECO 2's testbench, failed at both periods with six errors; at 680 ps:

.. code-block:: text

   ERROR 65974.411 ns, core cycle 97021: STATUS 00000001: IDLE or STOPPED without DONE, last result beat 3.485 ns after the address phase
   ERROR 106527.901 ns, core cycle 156659: done edge, phase 0.375: PRODUCT_COUNT 4 with the beat at edge 6, where IDLE was read
   ERROR 116648.351 ns, core cycle 171542: STATUS 00000011: IDLE or STOPPED without DONE, last result beat 3.825 ns after the address phase
   BENCH FAIL (6 errors)

With the change it passed at 680 and 625 ps and at three lanes, and all twelve runs passed at 680 ps from three
random start states and from all ones in Verilator (48 of 48). In sign-off's bench at 680 ps the test found the
rise at the sixth edge after the address phase at phases 0.125 to 0.625 and at the fifth at 0.875, and read
0x09 and 0x19 there.

Equivalence
-----------

``make eco-equiv-layout`` proved 1.0's revision 1 netlist equal to the patched RTL (``Verdict: EQUIVALENT``), and
sign-off's equiv check (``--only equiv``) proved it equal to the patched synthesis in 67 s, 6 of 6 items.
``make eco-equiv-synth``, the own proof of the same pair, ended inconclusive:

.. code-block:: text

   diagnosis: registers without partner (none found): golden u_decomposer.round_beat[1]$_DFFE_PP_, ... and 191 more
   Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found; name the reset, ...

The patched synthesis of ECO 1 alone was nearly the released netlist, but with ECO 2's register gone the
synthesis tool built another netlist (75,592 cells against 76,078) whose clock gates hold other groups of
registers. A trial with the resets named (mode reset, ``ahb_hresetn`` and ``core_rst_n`` low for four cycles)
left only the kept ``product_done_q`` unpaired but 236 points undecided, most at the decomposer's clock gates,
when its search ran out after 1,752 s. The miss is listed in signoff/pending under ``eco_equiv_synth``, and CI
reports the step as open while it is listed and runs ``make eco-equiv-layout`` beside it.

Not run here: the hand-off views and the own checks, which the sign-off runs that follow take in.
