Integration notes
=================

Ilex-EPU is delivered as a flat hard macro, ``ilex_epu``, at two lanes. The
chip carries 32 copies in the engine column, each fed by its own key cache on
the west edge and its own rotation controller on the east edge. These notes
list what the top level must do for the macro to work as the Ilex-EPU
interface describes.

Hand-off views
--------------

``make handoff`` builds every view from the checkout into ``build/handoff/``.

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - ``ilex_epu.gds``
     - layout with the kit's cells and macros merged
   * - ``ilex_epu.lef``
     - abstract, pins on M4 to M7 by edge, supply pins on M9
   * - ``ilex_epu_<corner>.lib``
     - timing view for each corner, written one corner a session
   * - ``ilex_epu.v``
     - final netlist with scan
   * - ``ilex_epu.spef``
     - parasitics at each corner
   * - ``ilex_epu_func.sdc``, ``ilex_epu_shift.sdc``
     - the block's constraints by mode
   * - ``model/``
     - the bit-exact fixed-point model and its key precomputation

Resets
------

- ``core_rst_n`` must also reset the key cache and the rotation controller of
  this engine. The engine drops a product in flight when its core reset is
  asserted, and both streams must restart on a product boundary. A neighbour
  that kept running would shift every later product by the beats already sent,
  and no check inside the engine could tell.
- ``ahb_hresetn`` is the bus's own HRESETn, released synchronously to
  ``fab_clk``. It must not pass another synchronizer on its way to the macro,
  because the first transfer after its release is taken.
- The minimum lengths of both resets are given in the interface note. The
  chip's reset controller must meet them in every mode, including scan.

Clocks and timing
-----------------

- ``core_clk`` enters at the middle of the south edge and ``fab_clk`` on the
  north edge. The two clocks are asynchronous, and every path between them
  inside the macro is bounded by a maximum delay.
- Port budgets count from the mean clock arrival at the port registers, so the
  top level must balance its own launch and capture registers against that
  arrival, which the timing views give.
- The key stream's budget leaves 440 ps of the 680 ps period to the key cache's
  SRAM read and bank mux. The cache must drive ``key_data`` from a register no
  further than its own bank mux from the macro's west edge.

Table loads
-----------

The twiddle and twist tables are not initialized by reset and keep their
contents through both resets. After power-up the host loads all 512 entries
over AHB-Lite, then sets ``CTRL.RUN``. A table access while any product is in
progress ends with an ERROR response and changes nothing, so a reload must wait
for ``STATUS.IDLE``.

Key precomputation
------------------

The key stream carries each key half's spectrum in the bin order in which the
forward transform leaves the digit spectra in the banks. The precomputation,
its scaling and the order of words within a beat are those of
``model/epu_model.py``, which the key cache's loader must follow exactly.

Scan
----

Sixteen chains, one per ``scan_in``/``scan_out`` pair. Chain 15 holds the
fabric domain's flops and sits on the north edge. Chains 0 to 14 hold the core
domain's flops and sit on the south edge. Shift runs at 100 MHz on both clocks
with ``scan_en`` and ``scan_mode`` at 1. The reset synchronizer's flops are off
the chains, and ``scan_mode`` bypasses them.
