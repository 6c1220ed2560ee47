The grade's setup margin and the size of the clock advance
==========================================================

Run 27 closed the grade on 1.0's pins, but its repairs spent SLVT up to 24.36%, 0.6 points under the cap, on
register paths that sign-off then found at least 28.9 ps above zero; run 24's register paths had 19.7 ps. The
flow's 10 ps setup margin, 1.0's, had been set for a global-route estimate that read 8 ps worse than the routed
layout. On the grade the routed register paths came out about 20 ps better than the margin, while the key
stream inputs, the grade's least slack, cannot be mended by sizing at all.

Two variants from run 27's placement, each taken through routing and the hold ECO and timed by sign-off
(``--only slack``, own ``--out``):

- ``g2``: ``SETUP_SLACK_MARGIN = 5`` for the grade's repairs, and the clock advance, among the candidates within
  3 ps of its aim, takes the one that moves the fast corner furthest ahead. It took -21.8 ps at SS, -8.8 ps at
  FF (run 27: -18.9, -7.0).
- ``g3``: the same margin with the aim lowered to 16 ps, which took run 27's choice again (-18.9, -7.0 ps).

.. list-table::
   :header-rows: 1

   * - figure
     - run 27 (margin 10, aim 20 ps)
     - ``g2`` (margin 5, aim 20 ps)
     - ``g3`` (margin 5, aim 16 ps)
   * - setup slack at SS (sign-off)
     - +13.6 ps, ``key_data[61]``
     - +6.3 ps, ``key_data[23]``
     - +8.9 ps, ``key_data[110]``
   * - hold slack at FF
     - +1.2 ps, ``key_valid``
     - +3.1 ps, ``key_data[117]``
     - +1.3 ps, ``key_data[38]``
   * - key stream registers at SS, furthest ahead
     - -23.5 ps
     - -26.3 ps
     - -23.3 ps
   * - worst register path setup at SS
     - +28.9 ps
     - +21.0 ps
     - +20.8 ps
   * - SLVT share
     - 24.36%
     - 22.75%
     - 21.91%
   * - hold buffers (on ports)
     - 2,460 (248)
     - 2,441 (246)
     - 2,498 (256)
   * - flow's routed timing after the ECO, setup / hold
     - +12.5 / +4.3 ps
     - +4.0 / +4.8 ps
     - +6.4 / +4.1 ps

The margin of 5 ps took 1.6 to 2.5 points off the SLVT share and left the register paths 21 ps above zero. The
key stream inputs, each with one to three hold buffers of about 21 ps at SS, move by a buffer's delay from one
layout to the next, so their setup slack varies by more than the advance changes it. In ``g2`` the registers
stood 26.3 ps ahead of the mean at SS, 5 ps inside sign-off's 31.25 ps limit; the routed tree moves them 4 to
5 ps further ahead than the estimate at the tree.

The flow's routed timing after the ECO read hold 2.8 ps better than sign-off in ``g3`` (4.1 against 1.3 ps),
and 1.7 ps better in ``g2``; in run 21, before the grade stood on 1.0's pins, the two agreed within 0.2 ps.

Decided
-------

The grade's repairs keep 5 ps of setup in hand, and the advance aims at 16 ps. The ECO's hold margin is taken
up in run 29.
