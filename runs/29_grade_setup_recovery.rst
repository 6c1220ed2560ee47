The grade's hold ECO margin and setup recovery on port inputs
=============================================================

Run 28 left the grade with 1.3 to 3.1 ps of hold at FF, where the flow's routed timing had read 4.1 to 4.8 ps:
on 1.0's pins the ECO's timing read the key stream inputs' hold up to 2.8 ps better than sign-off.

``g4``
   Run 28's ``g3`` routed again with ``ECO_HOLD_MARGIN = 6``: setup +8.6 ps at SS (``key_data[108]``), hold
   +3.6 ps at FF (``key_data[16]``), SLVT 21.84%. The ECO added about 310 hold buffers more than at 4 ps.

``g5``
   The committed settings from synthesis (margin 5 at the floorplan's repair as well, aim 16 ps, ECO margin 6).
   The floorplan's timing repair keeps the same margin, so the netlist and the placement differ from runs 27
   and 28. Sign-off: setup +1.5 ps at SS (``key_data[36]``), hold +2.6 ps at FF (``key_valid``), SLVT 21.79%.

In ``g5`` the worst setup ends were key stream inputs with three hold buffers and 14 to 16 ps of hold in the
ECO's timing. The repairs before routing had placed those buffers against estimated wires, and the routed
wires left a buffer's worth of hold over. Taking a buffer out means routing its net again; taking its SLVT
twin does not, since the twin has the same outline and pins, and it gives about 3.3 ps at SS for 1.3 ps at FF.

``g6``: setup recovery
   After the ECO, ``flow/eco_setup.tcl`` walks each input port's buffer chain to its register. Where that
   register keeps less than ``ECO_SETUP_TARGET`` (10 ps) of setup, the LVT buffers take their SLVT twins one at
   a time from the pin, and a swap that would take hold under the ECO's margin is undone. On ``g5``'s routed
   database it swapped 235 buffers (hold buffers, BUFx2, BUFx4 and the ECO's HB1xp67) on 124 key stream
   ports:

   .. code-block:: text

      routed, after the ECO:
      worst slack min 3.16
      worst slack max 0.79
      [INFO FLW-0982] setup recovery: 235 port input buffers on 124 ports swapped to SLVT
      routed, after the setup recovery:
      worst slack min 3.16
      worst slack max 10.02

.. list-table::
   :header-rows: 1

   * - figure
     - ``g5``
     - ``g6``
   * - setup slack at SS (sign-off)
     - +1.5 ps, ``key_data[36]``
     - +9.2 ps, ``key_data[93]``
   * - hold slack at FF
     - +2.6 ps, ``key_valid``
     - +2.6 ps, ``key_valid``
   * - key stream registers against the mean, SS / FF
     - -19.7 to -2.0 / -11.5 to +4.2 ps
     - the same
   * - worst register path setup at SS
     - +17.0 ps
     - +17.0 ps
   * - SLVT share
     - 21.79%
     - 22.06%
   * - hold buffers (on ports), cells
     - 2,506 (406), 87,681
     - the same

``key_valid`` is captured by ``in_valid``, which is not behind the west clock gate and so is not advanced; the
ECO left it at 3.2 ps of hold by its timing because one more buffer would have taken setup under the ECO's
2 ps reserve. Its setup is 14.1 ps at SS.

The second placer draw (``-random_seed 2`` in the placer's arguments) with the same settings ends global
routing with 9 gcell edges one track over (listed in ``signoff/pending``) and routes without violation. The
flow's routed timing reads +7.0 ps setup and +6.2 ps hold after the setup recovery, and sign-off's timing
(``--only slack``) +6.1 ps setup at SS and +3.1 ps hold at FF.

Decided
-------

The grade's flow takes the setup recovery with a 10 ps target; ``g6`` is what the committed settings build from
synthesis, and run 30 signs it off from a clean checkout.
