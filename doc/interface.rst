Ilex-EPU interface
==================

Ilex-EPU computes one TFHE external product at a time. A ciphertext of two
polynomials enters on the east edge, the key's half-spectra enter on the west
edge, and the two result polynomials leave on the east edge. A 32-bit AHB-Lite
slave on the north edge carries configuration, status and the twiddle and twist
table loads. Everything runs on ``core_clk`` except the AHB-Lite slave, which
runs on ``fab_clk``. The two clocks are asynchronous and the registers of the
core domain are reached through a request/acknowledge crossing.

The number formats, the rounding points and the exact definition of each
result bit are given in the Ilex-EPU specification (section Arithmetic). This
note covers what is seen at the ports and registers.

Two revisions of the block exist, and ID tells them apart. Revision 0 is
releases 1.0 to 1.2. Revision 1 is the same layout with ECO 1, which adds
STATUS.STOPPED, and ECO 2, which sets STATUS.DONE and counts the product one
edge earlier (release 1.4). Release 1.3 delivered revision 1 without ECO 2,
with the same ID, and it behaves as revision 0 in that respect. Everything
below holds for both revisions unless a field names one. LANES is ID bits 3:0
in both revisions. Software that took LANES from ID bits 7:0, or as ID minus
0x4550_5500, reads 17 to 19 from a revision 1 block and must mask bits 3:0.

Ports
-----

Every functional input lands in a register beside its pin and every functional
output leaves a register beside its pin. ``key_ready``, ``ct_tready`` and
``res_tvalid`` then pass one AND gate with the synchronized core reset, so they
fall as soon as ``core_rst_n`` is asserted. Budgets count from the mean clock
arrival at the port registers. The environment is a ``BUFx4_ASAP7_75t_L``
driver and 10 fF on every port.

.. list-table::
   :header-rows: 1
   :widths: 30 8 8 10 12 32

   * - port
     - dir
     - edge
     - clock
     - budget in ``func``
     - meaning
   * - ``core_clk``
     - in
     - south
     -
     - 680 ps period
     - core clock
   * - ``core_rst_n``
     - in
     - south
     - none
     -
     - core reset, active low, asserted asynchronously, released through the reset synchronizer
   * - ``key_valid``, ``key_data[127:0]``, ``key_last``
     - in
     - west
     - ``core_clk``
     - input 440 ps
     - key stream
   * - ``key_ready``
     - out
     - west
     - ``core_clk``
     - output 440 ps
     - key stream
   * - ``ct_tvalid``, ``ct_tdata[127:0]``, ``ct_tlast``
     - in
     - east
     - ``core_clk``
     - input 300 ps
     - ciphertext stream (AXI4-Stream)
   * - ``ct_tready``
     - out
     - east
     - ``core_clk``
     - output 340 ps
     - ciphertext stream
   * - ``res_tvalid``, ``res_tdata[127:0]``, ``res_tlast``
     - out
     - east
     - ``core_clk``
     - output 340 ps
     - result stream (AXI4-Stream)
   * - ``res_tready``
     - in
     - east
     - ``core_clk``
     - input 300 ps
     - result stream
   * - ``fab_clk``
     - in
     - north
     -
     - 1,250 ps period
     - fabric clock
   * - ``ahb_hresetn``
     - in
     - north
     - ``fab_clk``
     - input 690 ps
     - fabric reset (HRESETn), active low, asserted and released synchronously to ``fab_clk``
   * - ``ahb_hsel``, ``ahb_haddr[15:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hburst[2:0]``, ``ahb_hprot[3:0]``, ``ahb_hwdata[31:0]``, ``ahb_hready``
     - in
     - north
     - ``fab_clk``
     - input 690 ps
     - AHB-Lite slave inputs
   * - ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata[31:0]``
     - out
     - north
     - ``fab_clk``
     - output 690 ps
     - AHB-Lite slave outputs (``ahb_hresp`` is the one-bit HRESP)
   * - ``irq``
     - out
     - north
     - ``fab_clk``
     - output 690 ps
     - interrupt, active high level
   * - ``scan_in[15]``, ``scan_out[15]``
     - in, out
     - north
     - ``fab_clk``
     - 50% of 10 ns in ``shift``
     - scan chain of the fabric domain
   * - ``scan_en``, ``scan_mode``, ``scan_in[14:0]``, ``scan_out[14:0]``
     - in, out
     - south
     - ``core_clk``
     - 50% of 10 ns in ``shift``
     - scan enable, reset synchronizer bypass, core chains

``ahb_hburst`` and ``ahb_hprot`` are accepted and ignored. In ``shift`` mode
(``scan_en`` = 1, ``scan_mode`` = 1) both clocks run at 100 MHz and every port
has 50% of the period as its budget. In ``func`` mode ``scan_en`` and
``scan_mode`` must be 0.

Streams
-------

All three streams transfer a beat on a rising ``core_clk`` edge at which valid
and ready are both high. The engine may hold its ready or valid low for any
number of cycles, and the source and sink may do the same.

Ciphertext
~~~~~~~~~~

A ciphertext is 1,024 beats. The first 512 beats carry polynomial 0 (the mask)
and the next 512 beats carry polynomial 1 (the body). Beat ``b`` carries
coefficients ``2m`` and ``2m+1`` of polynomial ``p = b / 512``, with
``m = b mod 512``.

.. list-table::
   :header-rows: 1

   * - bits of ``ct_tdata``
     - content
   * - 63:0
     - coefficient ``2m`` of polynomial ``p``, 64-bit torus value
   * - 127:64
     - coefficient ``2m+1`` of polynomial ``p``

``ct_tlast`` must be 1 on beat 1,023 and 0 on every other beat. Ciphertexts
follow each other with no gap required. The engine counts beats, so a
ciphertext always ends after 1,024 beats whatever ``ct_tlast`` says.

Each coefficient is decomposed into two signed base-2^12 digits, which form
four digit polynomials. Each digit polynomial is paired with one key term.

.. list-table::
   :header-rows: 1

   * - digit polynomial
     - key term ``j``
     - ciphertext polynomial
     - level
     - digit weight
   * - D0
     - 0
     - 0 (mask)
     - 1
     - 2^52
   * - D1
     - 1
     - 0 (mask)
     - 2
     - 2^40
   * - D2
     - 2
     - 1 (body)
     - 1
     - 2^52
   * - D3
     - 3
     - 1 (body)
     - 2
     - 2^40

Key
~~~

The key of one product is 4,096 beats of two key words each. A key word is one
complex point ``{im[31:0], re[31:0]}`` with the real part in bits 31:0. It is a
point of the half-spectrum of key polynomial ``K[j][p]`` (term ``j``, output
polynomial ``p``), for the 32-bit half ``h`` (0 low, 1 high) of its
coefficients, in the format of the Ilex-EPU specification.

The spectra are in storage order. The bin at storage position ``m`` (0 to 511)
is frequency index ``bitrev9(m)`` of the 512-point transform, the 9-bit bit
reversal of ``m``. The forward transform leaves the digit spectra in this order
in the banks, so the key precomputation must emit its bins in the same order.

For each storage position ``m``, then output polynomial ``p`` (0, 1), then half
``h`` (0, 1), two beats carry the four terms. Beat index
``8m + 4p + 2h + t`` holds:

.. list-table::
   :header-rows: 1

   * - ``t``
     - ``key_data[63:0]`` (word 0)
     - ``key_data[127:64]`` (word 1)
   * - 0
     - term 0
     - term 1
   * - 1
     - term 2
     - term 3

``key_last`` must be 1 on beat 4,095 and 0 on every other beat. ``key_ready``
is high only while the engine multiplies, so the key of product ``P`` is taken
only after the ciphertext of product ``P`` has been transformed. It does not
wait for ``key_valid``, which reaches it only through the count of beats taken,
so the key source may wait for ``key_ready`` before it raises ``key_valid``. At
one lane ``key_ready`` is high every second cycle.

Result
~~~~~~

A result is 1,024 beats in the ciphertext's format and order: beat ``b`` carries
coefficients ``2m`` (bits 63:0) and ``2m+1`` (bits 127:64) of output polynomial
``p = b / 512``, with ``m = b mod 512``. ``res_tlast`` is 1 on beat 1,023 only.
Output polynomial ``p`` is the sum over ``j`` of ``Dj`` times ``K[j][p]``,
negacyclic modulo ``X^1024 + 1`` and modulo 2^64, within the error bound of the
Ilex-EPU specification. Results leave in the order of their ciphertexts.

Wrong markers
~~~~~~~~~~~~~

A marker on the wrong beat, or a missing marker on the last beat, sets
``STATUS.CT_LAST_ERR`` for ``ct_tlast`` or ``STATUS.KEY_LAST_ERR`` for
``key_last``, and raises ``irq`` if that bit is enabled. Nothing else changes.
The beats are still framed by their count, so the product goes on and its
result is delivered, computed from the beats as counted.

Registers
---------

The slave decodes ``ahb_haddr[15:0]``. Only 32-bit accesses (``ahb_hsize`` = 2)
to the offsets below are legal. Any other access ends with a two-cycle ERROR
response and has no effect. Transfers of type NONSEQ and SEQ are taken alike,
and IDLE and BUSY transfers get a zero-wait OKAY.

.. list-table::
   :header-rows: 1
   :widths: 10 18 10 10 52

   * - offset
     - name
     - access
     - domain
     - fields
   * - 0x000
     - ID
     - RO
     - fabric
     - bits 31:8 0x4550_55, bits 7:4 REVISION, bits 3:0 ``LANES`` (0x4550_5502 in revision 0 and 0x4550_5512 in revision 1, at two lanes)
   * - 0x004
     - CTRL
     - RW
     - fabric
     - bit 0 RUN
   * - 0x008
     - STATUS
     - RO, W1C
     - core
     - bit 0 IDLE (RO), bit 1 CT_LAST_ERR, bit 2 KEY_LAST_ERR, bit 3 DONE (W1C), bit 4 STOPPED (RO, revision 1; reads 0 in revision 0)
   * - 0x00C
     - IRQ_ENABLE
     - RW
     - fabric
     - bits 3:1 enable STATUS bits 3:1 onto ``irq``
   * - 0x010
     - PRODUCT_COUNT
     - RO
     - core
     - products completed since the core reset, 32 bits, wraps
   * - 0x020
     - TABLE_DATA0
     - RW
     - fabric
     - bits 23:0 real part of entry A
   * - 0x024
     - TABLE_DATA1
     - RW
     - fabric
     - bits 23:0 imaginary part of entry A
   * - 0x028
     - TABLE_DATA2
     - RW
     - fabric
     - bits 23:0 real part of entry B
   * - 0x02C
     - TABLE_DATA3
     - RW
     - fabric
     - bits 23:0 imaginary part of entry B
   * - 0x030
     - TABLE_CMD
     - WO
     - core
     - bits 7:0 INDEX, bit 8 TABLE (0 twiddle, 1 twist), bit 9 WRITE (1 write, 0 read)

Unused bits read as 0 and writes to them are ignored. A write to ID is ignored
with OKAY. A write to PRODUCT_COUNT is ignored and a read of TABLE_CMD returns
0, each as a core register access.
TABLE_DATA0 to TABLE_DATA3 keep 24 bits and read back sign-extended from bit 23.

.. list-table::
   :header-rows: 1

   * - field
     - reset value
     - cleared by
   * - CTRL.RUN
     - 0
     - ``ahb_hresetn``
   * - IRQ_ENABLE
     - 0
     - ``ahb_hresetn``
   * - TABLE_DATA0 to TABLE_DATA3
     - 0
     - ``ahb_hresetn``
   * - STATUS bits 3:1
     - 0
     - ``core_rst_n``
   * - STATUS.IDLE
     - 1 once the engine is out of reset
     - ``core_rst_n``
   * - STATUS.STOPPED
     - 1 once the engine is out of reset, until RUN = 1 has crossed
     - ``core_rst_n``
   * - PRODUCT_COUNT
     - 0
     - ``core_rst_n``

The fields in detail:

- CTRL.RUN lets the engine accept new ciphertexts. It is sampled at product
  boundaries, so clearing it stops ``ct_tready`` after the ciphertext in
  progress and never cuts a product short. It reaches the sequencer through a
  two-flop synchronizer within three ``core_clk`` cycles after the write ends.
  The enables behind it drain in three more edges, so a ciphertext whose first
  beat is taken by the third ``core_clk`` edge after RUN falls in the core
  still starts a product, and no later one does. An idle engine whose enables
  have drained takes a ciphertext beat on offer at the sixth or seventh
  ``core_clk`` edge after a write of RUN = 1 ends.
- STATUS.IDLE is 1 when no product is in progress. A product is in progress
  from its first accepted ciphertext beat until its last result beat has been
  accepted. IDLE falls two ``core_clk`` cycles after the edge that takes the
  first beat, and rises at the edge after the one that takes the last result
  beat, unless the next ciphertext's first beat was taken at an earlier edge.
- STATUS.CT_LAST_ERR and STATUS.KEY_LAST_ERR are set by a wrong marker. The
  bit is set at the second ``core_clk`` edge after the edge that takes the beat.
  STATUS.DONE is set, and PRODUCT_COUNT counts the product, at the edge after
  the one that takes a product's last result beat, which is the edge at which
  IDLE rises when no other product is in progress. In revision 0 both follow
  one edge later, so a STATUS read whose core-side sample falls at that edge
  shows IDLE = 1 with DONE = 0. The three bits stay set until a write with a 1
  in that bit position clears them. A 0 leaves the bit as it is.
- STATUS.STOPPED (revision 1) is 1 when the engine has stopped: no product is
  in progress and none can start until RUN = 1 reaches the core. It is the AND
  of seven core-domain register states:

  - RUN as seen by the core is 0 (the RUN synchronizer's output);
  - the sequencer does not enable the decomposer (its registered enable);
  - the decomposer's registered copy of that enable is 0;
  - ``ct_tready`` is 0 (its register), so no beat is taken at the next edge;
  - the copy of ``ct_tready`` that the east-edge registers took at the last
    edge is 0, so no beat taken at that edge is still to be counted;
  - no product start is pending (the decomposer's start pulse register);
  - STATUS.IDLE is 1 (its register).

  While RUN stays 0 each of these holds its value, so STOPPED stays 1 until
  RUN = 1 has crossed, and a ciphertext on offer meanwhile waits with
  ``ct_tready`` low. STOPPED reads 0 while the core holds RUN = 1, while a
  product is in progress, and for the four ``core_clk`` cycles after RUN falls
  in the core, while the enables drain. A ciphertext whose first beat is taken
  in those cycles starts a product, and STOPPED then stays 0 until that
  product's last result beat has been taken. STOPPED is read only, raises no
  interrupt, and a write to it is ignored.
- PRODUCT_COUNT counts the products whose last result beat has been accepted.

Access timing
~~~~~~~~~~~~~

Every access has at least one wait state, because the address phase and the
write data are registered at the pins and the read data leaves a register.

.. list-table::
   :header-rows: 1

   * - access
     - data phase in ``fab_clk`` cycles
     - response
   * - fabric register (ID, CTRL, IRQ_ENABLE, TABLE_DATA0 to 3)
     - 2
     - OKAY
   * - illegal size or unmapped offset
     - 3
     - ERROR
   * - core register (STATUS, PRODUCT_COUNT, TABLE_CMD)
     - 13 or 14 at the ``func`` clocks, a table read command 14 or 15
     - OKAY or ERROR
   * - core register while the core is in reset
     - at most 8
     - ERROR

A fabric register write takes effect at the end of its data phase, so the next
transfer reads the new value. A core-side access passes the crossing, a
four-phase request/acknowledge handshake with held data and two-flop
synchronizers both ways, and ``ahb_hreadyout`` stays low until the handshake has
returned to idle. Its effect in the core is complete when its response ends.
The data phase of a core-side access passes these stages:

.. list-table::
   :header-rows: 1

   * - stage
     - clock
     - cycles
   * - decode, then issue of the request
     - ``fab_clk``
     - 2
   * - request synchronizer, capture, answer and acknowledge
     - ``core_clk``
     - 4, and 6 for a table read command
   * - acknowledge synchronizer, request falls
     - ``fab_clk``
     - 2
   * - request synchronizer, acknowledge falls
     - ``core_clk``
     - 2
   * - acknowledge synchronizer, done, ``ahb_hreadyout`` register, end of the
       data phase
     - ``fab_clk``
     - 4

Before each of the four synchronizers the change waits for the next edge of
the receiving clock, up to one cycle of that clock. The data phase is therefore
longer than 8 ``fab_clk`` cycles plus 6 ``core_clk`` cycles and at most 10
``fab_clk`` cycles plus 8 ``core_clk`` cycles, which is 28 to 35 ``fab_clk``
cycles with a 4 ns ``core_clk``. A table read command takes 2 ``core_clk``
cycles more. The count within that range depends on the phase of the two
clocks, and a synchronizer whose input changes just before an edge can take it
a cycle later, so a testbench must not expect an exact count.

Tables
------

Each lane holds its own copy of the twiddle table (256 entries of ``W^n``) and
the twist table (256 entries of the pair ``psi^n`` and ``psi^n W^n``). The host
loads both before the first product. The factors are Q2.22 fixed point, with
24-bit real and imaginary parts, and their values are given in the Ilex-EPU
specification. The tables keep their contents through either reset.

.. list-table::
   :header-rows: 1

   * - table
     - entry ``n`` (0 to 255)
     - entry A (TABLE_DATA0, TABLE_DATA1)
     - entry B (TABLE_DATA2, TABLE_DATA3)
   * - twiddle (TABLE = 0)
     - ``W^n``
     - ``W^n``
     - unused, reads back as 0
   * - twist (TABLE = 1)
     - ``psi^n`` and ``psi^n W^n``
     - ``psi^n``
     - ``psi^n W^n``

To write an entry, the host writes TABLE_DATA0 to TABLE_DATA3 and then writes
TABLE_CMD with WRITE = 1, TABLE and INDEX. The staged data is written into the
entry of every lane. To read an entry, the host writes TABLE_CMD with
WRITE = 0. Lane 0's entry is copied into TABLE_DATA0 to TABLE_DATA3 before the
response ends, and the host then reads them. The staging registers are not
changed by a write command.

Tables may be accessed only while no product is in progress. The rule is
checked in the core domain when the command is carried out. A write to
TABLE_CMD while STATUS.IDLE is 0 ends in ERROR, whether it carries a read or a
write command. No table and no staging register changes, and the command can be
repeated once IDLE is 1. The host loads tables in this
order:

1. Write CTRL with RUN = 0.
2. Read STATUS until STOPPED is 1 (revision 1) or IDLE is 1 (revision 0).
3. Write the entries, each as TABLE_DATA0 to TABLE_DATA3 and TABLE_CMD.
4. Write CTRL with RUN = 1.

In revision 1, once the host has written RUN = 0 and then read STOPPED = 1,
every TABLE_CMD up to its next write of RUN = 1 ends with OKAY, whatever the
ciphertext and key streams offer, unless a core reset meets it (section
Resets). No command needs to be repeated.

In revision 0 a ciphertext that arrives while the RUN clear is still crossing
can start a product just after the host has read IDLE = 1. The following
TABLE_CMD then ends in ERROR and changes nothing, so a host that repeats failed
commands after waiting for IDLE needs no other precaution. The host reads ID to
learn which order applies.

Interrupt
---------

``irq`` is the OR of STATUS bits 3:1, each ANDed with its IRQ_ENABLE bit. The
status bits reach the fabric domain through two-flop synchronizers and ``irq``
leaves a register. ``irq`` rises within four ``fab_clk`` cycles after the core
sets an enabled bit. When a write clears the last enabled bit that is set,
``irq`` is already low in the cycle in which the write's response ends. After a
write to IRQ_ENABLE, ``irq`` follows at the first ``fab_clk`` edge after the
edge that ends the response.

Throughput
----------

Consecutive products overlap. The next ciphertext is decomposed while the
current product's inverse transforms run, and the current result is streamed
while the next product's forward transforms run.

.. list-table::
   :header-rows: 1

   * - lanes
     - interval between products in steady state
     - single product
   * - 1
     - about 25,600 cycles
     -
   * - 2
     - 12,800 cycles
     - about 14,900 cycles
   * - 3
     - about 10,600 cycles
     -

The figures are ``core_clk`` cycles with every stream ready. The requirement
for two lanes is 16,000 cycles or fewer per external product.

Idle
----

The engine is idle while no product is in progress. Counted in ``core_clk``
edges, an idle time starts at the edge after the one that takes a product's
last result beat, unless the next ciphertext's first beat was taken at an
earlier edge, or at the first edge after ``core_rst_n`` rises. It lasts up to
and including the edge that takes the first beat of the next ciphertext, and is
empty when that beat is taken at the same edge as the last result beat.
STATUS.IDLE rises at the first edge of an idle time and falls two edges after
its last, and for an empty one it is 1 for a single cycle.

While the engine is idle, no SRAM macro is selected, except the factor tables
by a table command (a write to TABLE_CMD). Each lane's datapath clock is
stopped too, except at the first two edges after ``core_rst_n`` rises, which
still belong to the reset. The Ilex-EPU specification (section Power) gives
the clock gates, the SRAM selects and the margins at both ends of the idle
time.

Resets
------

The two domains are reset separately. ``core_rst_n`` resets the engine and the
core half of the crossing. ``ahb_hresetn`` resets the AHB-Lite registers and
the fabric half of the crossing. Either reset alone leaves no handshake half
done, and no port accepts or offers a transfer while the logic behind it is in
reset.

Core reset alone
~~~~~~~~~~~~~~~~

- Every product in progress is lost, including a partly received ciphertext or
  key and a partly sent result. ``ct_tready``, ``key_ready`` and ``res_tvalid``
  fall while ``core_rst_n`` is low.
- The key cache and the rotation controller must be reset by the same
  ``core_rst_n``, so that both streams restart at a product boundary.
- STATUS bits 3:1 and PRODUCT_COUNT are cleared, so ``irq`` falls within four
  ``fab_clk`` cycles. STATUS.IDLE and STATUS.STOPPED are set. If CTRL.RUN
  is 1, STOPPED is cleared again when RUN has crossed, before any read can be
  answered.
- The fabric registers, including CTRL.RUN and the tables, are unchanged. If
  RUN is 1, the engine accepts a new ciphertext as soon as it is out of reset.
- A core-side access gets ERROR while the fabric domain sees the core in reset,
  and never stalls.

Fabric reset alone
~~~~~~~~~~~~~~~~~~

- CTRL, IRQ_ENABLE and TABLE_DATA0 to TABLE_DATA3 are cleared and ``irq``
  falls at the first ``fab_clk`` edge of the reset.
- The engine keeps running. Products in progress complete and their results
  leave. A ciphertext whose first beat is taken by the third ``core_clk`` edge
  after the cleared RUN reaches the core still starts a product, which
  completes. No later ciphertext is accepted until the host sets RUN again.
- STATUS, PRODUCT_COUNT and the tables are unchanged. STATUS.STOPPED rises
  once the cleared RUN has crossed and the last product in progress, including
  one started in those three edges, has delivered its last result beat.
- While ``ahb_hresetn`` is low, ``ahb_hreadyout`` is 1 from the first edge of
  the reset and no transfer is taken.

Minimum lengths
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - reset
     - low for at least
   * - ``core_rst_n``
     - 16 ``core_clk`` cycles and 8 ``fab_clk`` cycles
   * - ``ahb_hresetn``
     - 8 ``fab_clk`` cycles and 8 ``core_clk`` cycles

Both clocks must run during either reset. The lengths follow from what each
reset must clear:

- The core registers take their synchronous reset at the first ``core_clk``
  edge while the reset synchronizer output is low, because every clock gate is
  forced open during reset. That output falls at once and stays low until the
  second edge after ``core_rst_n`` rises, so every core register sees at least
  two reset edges.
- The fabric half of the crossing sees the core reset through a two-flop
  synchronizer within three ``fab_clk`` edges and drops its request at the
  next, four ``fab_clk`` cycles after ``core_rst_n`` falls. The request must be
  low before the core half leaves reset, or the core half would take the old
  request again and repeat a write. Eight ``fab_clk`` cycles give twice that.
- The core half of the crossing sees the fabric reset through a two-flop
  synchronizer within three ``core_clk`` edges and drops its acknowledge at the
  next. The fabric half's request has been low since the first ``fab_clk``
  edge of the reset and reaches the core half within three ``core_clk`` edges.
  Both must be done before the fabric half leaves reset, which needs four
  ``core_clk`` cycles and one ``fab_clk`` cycle. Eight cycles of each clock
  give twice that.
- The fabric registers need one ``fab_clk`` edge.

The crossing itself needs no more than four cycles of either clock. The 16
``core_clk`` cycles of the core reset leave margin for the neighbours that share
``core_rst_n`` and for the engine's pipelines, which are flushed by the
synchronous reset in the same edges.

First access after a reset
~~~~~~~~~~~~~~~~~~~~~~~~~~

- ``ahb_hresetn`` is used directly as the synchronous reset of the fabric
  domain. A transfer whose address phase is in the first ``fab_clk`` cycle after
  ``ahb_hresetn`` rises is taken, whatever register it addresses.
- After ``core_rst_n`` rises, the core leaves reset at the second ``core_clk``
  edge, and the fabric domain sees this two ``fab_clk`` edges later. A
  core-side access whose address phase is sampled at least two ``core_clk``
  cycles plus two ``fab_clk`` cycles after ``core_rst_n`` rises is carried out.
  An earlier one may end in ERROR.
- In revision 1, the first STATUS read that is carried out after a core reset
  returns STOPPED = 1 if CTRL.RUN has been 0 since the reset, and STOPPED = 0
  if it has been 1. The request reaches the core through a two-flop
  synchronizer that leaves reset with the RUN synchronizer, so RUN has crossed
  by the time the read is answered.
- A STATUS read in the first ``fab_clk`` cycle after ``ahb_hresetn`` rises is
  carried out in the core as any other. The reset has cleared CTRL.RUN, so in
  revision 1 STOPPED reads 1 once the clear has crossed and the products in
  progress are complete, and 0 before.
- ``ct_tready``, ``key_ready`` and ``res_tvalid`` stay low until the reset
  synchronizer has released the engine, two ``core_clk`` edges after
  ``core_rst_n`` rises, and through the cycle that follows, because the
  register behind each of them is cleared by the same reset. No stream transfers a beat before the eighth
  ``core_clk`` edge after ``core_rst_n`` rises. With CTRL.RUN at 1 a
  ciphertext beat on offer is taken at exactly that edge, because the RUN
  synchronizer, the sequencer's enable, the decomposer's enable and the
  ``ct_tready`` register take edges 3 to 7.

Requests that meet
------------------

The table below lists every case in which two requests can meet on one address
or resource.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - TABLE_CMD while a product is in progress (STATUS.IDLE = 0)
     - ERROR. No table and no staging register changes. The decision is taken in
       the core domain when the command is carried out.
   * - a ciphertext arrives while a TABLE_CMD is being carried out with IDLE = 1
     - The command completes. A table access takes at most three ``core_clk``
       cycles and no transform reads a table before the ciphertext has been
       decomposed, so the order is free.
   * - a core-side access while the core is in reset
     - ERROR with no wait for the core, never a stall.
   * - ``core_rst_n`` falls during a core-side access
     - ERROR if the fabric domain sees the reset before the handshake has
       returned to idle, which is always the case when ``core_rst_n`` falls more
       than four ``fab_clk`` cycles before the access ends. An access that ends
       sooner may give the core's answer instead. A write that ends in ERROR
       may or may not have been carried out, so the host repeats it after the
       reset.
   * - ``ahb_hresetn`` falls during a core-side access
     - The AHB transfer is abandoned with the master. If the request has already
       reached the core, the command is still carried out there and its answer
       is discarded. The crossing is idle when ``ahb_hresetn`` rises.
   * - CTRL.RUN cleared during a product
     - The product completes and its result leaves. A waiting ciphertext whose
       first beat is taken within three ``core_clk`` edges after RUN falls in
       the core still starts a product. No later ciphertext is accepted.
   * - CTRL.RUN falls in the core no more than three ``core_clk`` edges before
       the edge that takes a ciphertext's first beat, or later (revision 1)
     - The beat starts a product. STOPPED stays 0 until that product's last
       result beat has been taken, and then rises. A beat offered later waits
       with ``ct_tready`` low.
   * - CTRL.RUN written to 1 while the host polls STOPPED (revision 1)
     - With one AHB-Lite master a poll cannot overlap the write. Every STATUS
       read after the write returns STOPPED = 0 and every read before it 1. A
       TABLE_CMD after the write of RUN = 1 may end in ERROR, as in revision 0.
   * - a STATUS write clears a bit in the same cycle in which the core sets it
     - The set wins and the bit stays 1, so no event is lost.
   * - two STATUS events of the same kind before the host clears the bit
     - The bit is set once. PRODUCT_COUNT counts every product.
   * - a second product's ciphertext arrives before the first is done
     - It waits with ``ct_tready`` low until the digit banks are free, which is
       when the first product's multiplications are done. At most two products
       are in progress. Results leave in ciphertext order.
   * - a key beat for the next product arrives during the current product
     - It waits with ``key_ready`` low until the next product's multiplications
       start.
   * - fabric write to TABLE_DATA while a TABLE_CMD read is in flight
     - Cannot happen, because the AHB-Lite port takes one transfer at a time and
       ``ahb_hreadyout`` is low until the command's response.
