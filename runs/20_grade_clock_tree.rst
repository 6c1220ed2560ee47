A shorter clock tree for the 1.6 GHz grade
==========================================

Every picosecond of insertion costs a port path about 0.1 ps of setup at SS and of hold at FF (run 19), and
the unshared part of every register-to-register path carries the same derates. Three trees were built on run
19's placement (commit ``a9be035`` with ``CTS_ARGS`` given on the command line), each taken through routing with
the rest of the flow unchanged and timed by sign-off (``--only slack``, own ``--out``).

.. list-table::
   :header-rows: 1

   * - tree
     - tree builder's latency and skew
     - mean insertion, SS (sign-off)
     - setup, SS
     - hold, FF
     - hold buffers (SRAM inputs)
     - overflow at the end of global routing
     - SLVT share
   * - LVT buffers, default (run 19)
     - 264 - 292 ps, 28 ps
     - 259.3 ps
     - +12.0 ps
     - -5.2 ps
     - 3,787 (262)
     - 0
     - 24.2%
   * - LVT buffers, ``-max_skew 15``
     - 302 - 314 ps, 11 ps
     - 292.8 ps
     - +20.9 ps
     - -9.5 ps
     - 5,331 (1,754)
     - 0 (1 edge after the first route)
     - 18.2%
   * - SLVT buffers, ``-max_skew 15``
     - 293 - 302 ps, 9 ps
     - 284.8 ps
     - +17.2 ps
     - -2.5 ps
     - 4,881 (1,460)
     - 3 edges (8 after the first route)
     - 20.3%
   * - SLVT buffers, default
     - 219 - 245 ps, 26 ps
     - 220.8 ps
     - +10.5 ps
     - -6.0 ps
     - 3,835 (386)
     - 0 (4 after the first route)
     - 19.4%

A skew limit of 15 ps balanced the tree by delaying its early branches: insertion rose by 30 to 40 ps, and the
SRAMs, which the flow clocks one level above the register leaves, then needed four to five times the hold
buffers. The SLVT tree without a limit cut the mean insertion by 38.5 ps at SS at the same skew as before. Its
hold misses at FF are again the key stream inputs that routing moved, and setup is left at the same inputs.

Decided
-------

The grade builds its tree from SLVT buffers without a skew limit (``flow/grade_1600.mk``).

Overflow is read from the router's log, which names the gcell edges over the adjusted capacity after each
route of the stage (GRT-9010); its congestion report files keep the markers of an earlier route when a later
one has none, so they are not the record (the tools' notes, section Global route of run 16).
