The grade on release 1.0's footprint: port registers and their clock
=====================================================================

Run 26 put the grade on 1.0's pin placement and missed setup by 5.1 ps at 38 key stream inputs. Its layout was
read before this run was set up (``build/grade_1600/layout/final_f1``, sign-off timing in ``--only slack``).

Where run 26 lost the time
--------------------------

- On 1.0's pins the 131 key stream pins stand on M4 between y 83.3 and 101.5 µm of the west edge. The placer
  spread their first registers (``u_key_ingress.in_data``) over x 12 to 69 µm along the west corridor, between
  the scratch and twist macros, where the lanes' and the AHB traffic also run.
- The worst setup end, ``key_data[64]`` at SS, was the pin, four BUFx2 hold buffers (85 ps), the input buffer
  (29 ps) and the register: a data path of 117 ps against a window of 112 ps. The reference register's late
  clock arrived 32 ps after the capture register's early clock. The two share only the root and the first tree
  buffer, so the 5% derates act on about 240 ps of each path.
- The worst hold end, ``key_data[118]`` at FF, kept 2.1 ps with three hold buffers and the input buffer. The
  capture register was clocked 29 ps after the reference register's early arrival there, so the input needed
  about 43 ps of delay at FF. A BUFx2 gives about 9.5 ps at FF and costs 21 ps at SS, so each picosecond of
  hold at FF cost more than two of setup at SS.
- The key stream registers sit behind the west clock gate (``u_key_ingress.u_west_gate.u_icg``), seven levels
  from the clock pin: root, two trunk buffers, a leaf buffer, the gate, and two buffers behind it. Their mean
  arrival was 2.7 ps after the mean of all registers at SS and 4.6 ps after it at FF (placement estimate).
- SLVT: the placed design had 11.3% of its cells on SLVT in both run 24 and run 26. After the tree's repair run
  26 had 18.2% (run 24 11.8%): after two attempts were taken back, a third sizing pass for 8 lane endpoints
  within the 10 ps margin resized 31,105 cells, 21,233 of them by Vt. At global route it rose to 23.6% (run 24
  14.9%): the repair chased 84 key stream ends that no sizing can mend and swapped 8,912 more cells. Together
  that is about 8,500 SLVT cells more than run 24.

Changes
-------

- Footprint: ``FOOTPRINT_TCL = flow/pins_1470.tcl`` for the grade, as in run 26.
- Port registers: the key stream's first registers, ``in_valid``, ``in_last``, the ``key_ready`` register and
  the west clock gate are held in the west strip beside the key stream pins during global placement (region
  ``key_ports``, from the core's west edge to the scratch column, 11 µm above and below the pins;
  ``KEY_PORT_MARGIN`` in ``flow/floorplan.tcl``). 133 cells were held.
- Clock advance: after the tree, ``flow/key_clock.tcl`` moves the west gate's clock input up the tree and sizes
  the gate and the buffer behind it so that its registers' mean arrival at SS lands nearest 20 ps ahead of the
  mean (``KEY_CLOCK_ADVANCE_PS``), with every one of them within 27 ps of it at both corners
  (``KEY_CLOCK_WINDOW_PS``). It tries each feed net (the gate's own and one level up), straight or through an
  SLVT buffer, with four gate sizes and five sizes of the buffer behind it, and times each with the placement
  parasitics. It took the trunk net one level up, the SLVT ICGx2 and a BUFx8 behind it: -18.9 ps at SS, -7.0
  ps at FF. The written reason is in ``flow/grade_1600.mk``: the advance gives up that much setup at SS, and the
  hold it buys at FF removes hold buffers that cost about twice as much at SS.

The layout was built from the grade's synthesis (variant ``g1``) and timed by sign-off
(``signoff run signoff/ilex_epu_1600.toml -D layout=build/grade_1600/layout/final_g1 --only slack``).

Result
------

.. code-block:: text

   PASS  slack        42 of 42 items passed, 290 s
   figures: period_ns=0.625 setup_slack_ns=0.013601 hold_slack_ns=0.0012

The worst setup end, ``key_data[61]``, now has the input buffer and two hold buffers (76 ps at SS). Its capture
clock comes 52 ps before the reference's late clock instead of 32, and the data path is 41 ps shorter. The
worst hold end is ``key_valid`` (+1.2 ps at FF): ``in_valid`` is not behind the west gate, so it is clocked
7.2 ps after the mean at FF. The key stream registers stood 23.5 ps ahead of the mean at SS at most (the limit
is 31.25 ps).

.. list-table::
   :header-rows: 1

   * - figure
     - run 26
     - this run
   * - setup slack at SS (sign-off)
     - -5.1 ps, 38 key stream inputs miss
     - +13.6 ps, ``key_data[61]``
   * - hold slack at FF
     - +2.1 ps, ``key_data[118]``
     - +1.2 ps, ``key_valid``
   * - key stream registers against the mean, SS / FF
     - -3.8 to +5.2 / +4.5 to +7.5 ps
     - -23.5 to +4.5 / -9.4 to +7.2 ps
   * - mean clock insertion at SS
     - 241.8 ps
     - 225.0 ps
   * - worst register path setup at SS
     - not read
     - +28.9 ps
   * - SLVT share
     - 26.2%
     - 24.36%
   * - hold buffers (on ports), cells
     - 2,508 (467), 87,896
     - 2,460 (248), 88,142

The SLVT share met the cap by 0.6 points. Placement had 11.7% on SLVT, the tree's repair 16.1% and global route
22.1%: the global-route repair found 34 lane and bank endpoints within its 10 ps margin and resized 9,984 cells,
6,876 of them by Vt, while sign-off then found every register path at least 28.9 ps above zero.

Decided
-------

The port register region and the clock advance stay. The setup margin of the grade's repairs and the hold
margins are taken up in run 28.
