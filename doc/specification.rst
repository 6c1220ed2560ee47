Ilex-EPU specification
======================

Ilex-EPU computes the external product of TFHE bootstrapping for polynomials of
1,024 coefficients, GLWE dimension 1 and two decomposition levels of base 2^12.
It takes a ciphertext of two 64-bit polynomials, rounds every coefficient to two
signed 12-bit digits, and multiplies the four digit polynomials by a key of eight
64-bit polynomials. All arithmetic is fixed point. Every 64-bit key coefficient is
split into two signed 32-bit halves whose spectra are computed ahead of time, and
the two half-products are recombined in the time domain with exact carries.

Ports, streams and registers are specified in the Ilex-EPU interface.

Two revisions share the arithmetic below. Revision 1 adds STATUS.STOPPED,
which tells the host that the engine has stopped and will start no product
until RUN is set again, and gives the revision in ID bits 7:4 (ECO 1, release
1.3). It also sets STATUS.DONE and counts PRODUCT_COUNT at the edge at which
IDLE rises, one edge earlier than revision 0 (ECO 2, release 1.4). The
interface (section Registers) defines STOPPED from the engine's registers,
with its reset value and the first reads after each reset. Both are functional
ECOs on the released layouts, from patches of the RTL (``eco/eco1.patch`` and
``eco/eco2.patch``), so ``rtl/`` stays revision 0.

Function
--------

Output polynomial ``p`` (0 or 1) is

.. math::

   R_p = \sum_{j=0}^{3} D_j \cdot K[j][p] \bmod (X^{1024} + 1) \bmod 2^{64}

where ``Dj`` are the digit polynomials below and ``K[j][p]`` are the key
polynomials. The engine computes this within the error bound given under
Arithmetic, and the model in ``model/epu_model.py`` gives every result bit.

Decomposition
~~~~~~~~~~~~~

A coefficient ``c`` is rounded half up to its top 24 bits and split into two
balanced digits:

- ``c' = ((c + 2^39) >> 40) mod 2^24``
- ``low = c' mod 2^12``. If ``low >= 2048`` then ``d2 = low - 4096`` and the
  carry is 1, otherwise ``d2 = low`` and the carry is 0.
- ``high = ((c' >> 12) + carry) mod 2^12``, and ``d1 = high - 4096`` if
  ``high >= 2048``, otherwise ``d1 = high``.

Both digits lie in [-2048, 2047], and ``d1 * 2^52 + d2 * 2^40`` equals ``c``
rounded to a multiple of 2^40, modulo 2^64. A coefficient exactly halfway
between two multiples of 2^40 rounds up, also when it is negative. The four
digit polynomials, and the key terms that multiply them, are:

.. list-table::
   :header-rows: 1

   * - digit polynomial and key term
     - ciphertext polynomial
     - level
     - weight
   * - D0, term 0
     - 0 (mask)
     - 1
     - 2^52
   * - D1, term 1
     - 0 (mask)
     - 2
     - 2^40
   * - D2, term 2
     - 1 (body)
     - 1
     - 2^52
   * - D3, term 3
     - 1 (body)
     - 2
     - 2^40

The level weights are part of the key, so the engine itself never multiplies by
them.

Key halves
~~~~~~~~~~

Each key coefficient ``K`` is split as ``K = lo + 2^32 * hi (mod 2^64)``, where
``lo`` is ``K mod 2^32`` read as a signed 32-bit number and ``hi`` is
``(K - lo) / 2^32 mod 2^32``, also read as signed. The engine transforms both
half-products separately and forms ``lo + hi * 2^32 mod 2^64`` at the end. Only
the high half-product modulo 2^32 reaches the result, but the transforms must
carry its full value of up to 2^54.

Data flow and schedule
----------------------

Each product passes through five phases. The figures are for two lanes.

.. list-table::
   :header-rows: 1

   * - phase
     - source and destination
     - cycles
   * - decompose
     - ciphertext stream to digit banks D0 to D3
     - 1,024
   * - forward transform
     - D0 to D3, each through its lane's scratch and back
     - 2 x 2,176
   * - MAC
     - D0 to D3 times key stream, to result banks R0 to R3
     - 4,096
   * - inverse transform
     - R0 to R3, each through its lane's scratch and back
     - 2 x 2,176
   * - recombine
     - R0 to R3 to result stream
     - 1,024

- A transform takes eight passes of 256 reads and a drain of at most 16 cycles,
  so 2,176 cycles. Every transform goes to the first free lane that can reach
  its bank, in the order inverse R0 to R3 of one product, then forward D0 to D3
  of the next. At two lanes bank ``b`` goes to lane ``b mod 2``.
- The MAC phase takes one key beat of two words per cycle. Lane 0 takes word 0
  (terms 0 and 2) and lane 1 word 1 (terms 1 and 3), and the MAC combiner adds
  the two partial sums and writes the result word. At one lane, lane 0 takes both
  words and the key stream runs at half rate. At three lanes, lane 2 is idle
  during MAC.
- A key word reaches its lane's carry-save accumulator 6 cycles after it is
  accepted at the west edge, and the resolved partial sum 7 cycles after, within
  the key cache's bound of 8. ``key_ready`` is high only while the lanes take a
  word every cycle, and it is decided a cycle ahead from registered state. The
  west register therefore holds every accepted beat until its words are gone,
  and the plan's two-entry skid buffer would never be loaded, so the key ingress
  has none.
- The next ciphertext is decomposed during the inverse transforms, because the
  digit banks are free once MAC ends. A result is recombined during the next
  product's forward transforms, because the result banks stay free until the
  next MAC.

The steady-state interval is the lanes' busy time, ``2 x 2,176 + 4,096 +
2 x 2,176 = 12,800`` cycles at two lanes. A single product with nothing to
overlap takes about ``1,024 + 4,352 + 4,096 + 4,352 + 1,024 = 14,848`` cycles.
At one lane the interval is about 25,600 cycles. At three lanes the fourth
inverse transform runs beside the next product's first forward transforms, which
gives about ``3 x 2,176 + 4,096 = 10,624``.

Storage layout and passes
-------------------------

A bank holds 512 complex points of 2x32 bits. Word ``k`` holds position ``2k``
in bits 63:0 and position ``2k + 1`` in bits 127:64, and a point is
``{im[31:0], re[31:0]}``. The lane scratch has the same layout.

The decomposer fills a digit bank in a raw layout. Word ``w`` (0 to 255) holds
the digits of coefficients ``4w`` to ``4w + 3``, the digit of ``4w + r`` in bits
``32r + 31`` to ``32r``, sign-extended to 32 bits.

Forward transform
~~~~~~~~~~~~~~~~~

The forward transform is a decimation-in-frequency FFT of 512 points with
``W = exp(-2 pi i / 512)``, natural order in and bit-reversed order out. It
works on the folded and twisted polynomial ``z_n = (a_n + i a_{n+512}) psi^n``
with ``psi = exp(i pi / 1024)``. Pass 1 reads the bank and writes the scratch,
and later passes alternate, so the spectrum ends in its own bank.

- Pass 1 folds, twists and does the first butterfly (span 256). For ``n`` below
  256, ``t = z'_{n+256} (1 + i)/sqrt2`` with ``z'_n = a_n + i a_{n+512}``,
  then position ``n`` gets ``(z'_n + t) psi^n`` and position ``n + 256`` gets
  ``(z'_n - t) psi^n W^n``. The rotation supplies ``psi^256``, which the tables
  do not hold. Raw words ``w``, ``w + 64``, ``w + 128`` and ``w + 192`` give the
  inputs of ``n = 4w`` to ``4w + 3``, and the outputs fill words ``2w``,
  ``2w + 1``, ``128 + 2w`` and ``129 + 2w``.
- Passes 2 to 7 are radix-2 butterflies of span ``s`` = 128, 64, 32, 16, 8 and 4.
  For ``n`` with bit ``log2(s)`` clear, position ``n`` gets ``x_n + x_{n+s}`` and
  position ``n + s`` gets ``(x_n - x_{n+s}) W^{(n mod s) 256/s}``.
- Pass 8 is radix 4 on positions ``4q`` to ``4q + 3`` (``x0`` to ``x3``), with
  ``a0 = x0 + x2``, ``a2 = x0 - x2``, ``a1 = x1 + x3``, ``a3 = -i (x1 - x3)`` and
  outputs ``a0 + a1``, ``a0 - a1``, ``a2 + a3``, ``a2 - a3``.

The point at storage position ``m`` is then the polynomial evaluated at
``zeta = exp(i pi (1 - 4f) / 1024)``, with ``f = bitrev9(m)``, the 9-bit bit
reversal of ``m``. The MAC and the key stream walk storage positions in order.

Inverse transform
~~~~~~~~~~~~~~~~~

The inverse is a decimation-in-time FFT with the conjugate factors, bit-reversed
order in and natural order out, and it undoes the twist and fold in its last pass.

- Pass 1 is radix 4, with ``a0 = x0 + x1``, ``a1 = x0 - x1``, ``a2 = x2 + x3``,
  ``a3 = x2 - x3`` and outputs ``a0 + a2``, ``a1 + i a3``, ``a0 - a2``,
  ``a1 - i a3``.
- Passes 2 to 7 have spans 4, 8, 16, 32, 64 and 128. Position ``n`` gets
  ``x_n + W^{-(n mod s) 256/s} x_{n+s}`` and position ``n + s`` gets
  ``x_n - W^{-(n mod s) 256/s} x_{n+s}``.
- Pass 8, for ``n`` below 256, forms ``u = conj(psi^n) x_n`` and
  ``v = conj(psi^n W^n) x_{n+256}``. Position ``n`` gets ``u + v`` and position
  ``n + 256`` gets ``(u - v)(1 - i)/sqrt2``.

Word ``k`` of the bank then holds ``z_{2k}`` and ``z_{2k+1}`` with
``z_n = c_n + i c_{n+512}``, scaled as given under Arithmetic. Coefficient ``n``
below 512 is the real part of position ``n``, and coefficient ``n`` from 512
the imaginary part of position ``n - 512``.

Arithmetic
----------

The constants below are the ones in ``model/arith.py``, which the RTL must match.

Number formats
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - quantity
     - format
     - value of one LSB
   * - digit as read by pass 1
     - 32-bit integer, shifted left by 18
     - 2^-18 digit
   * - spectrum point and scratch word
     - 2x32 two's complement
     - depends on the pass, see below
   * - digit spectrum after the forward transform
     - 2x32
     - 2^-10
   * - key word
     - 2x32
     - 2^10
   * - twiddle and twist factor
     - 2x24, Q2.22
     - 2^-22
   * - accumulator
     - 2x48, wraps
     - 2^16
   * - result half-spectrum
     - 2x32
     - 2^32
   * - inverse output
     - 2x32
     - 2^24

The factor tables hold ``W^n``, ``psi^n`` and ``psi^n W^n`` for ``n`` below 256,
each component rounded half to even from its float64 value times 2^22. The factor
``psi^n W^n`` is computed as one exponential, not as a product of two rounded
factors. The rotator uses the constant 11,863,283 (``0xB504F3``), which is
``2^24 / sqrt2`` rounded.

Rounding points
~~~~~~~~~~~~~~~

Every rounding is round half to even (RNE) of an exact integer, by an arithmetic
right shift. A complex product forms its four real products and their sum and
difference exactly, and rounds each component once.

.. list-table::
   :header-rows: 1

   * - point
     - operation
     - shift
   * - forward rotator, pass 1
     - ``(x_re - x_im) * 0xB504F3`` and ``(x_re + x_im) * 0xB504F3``
     - 24
   * - twist, pass 1
     - ``(z'_n +- t)`` times ``psi^n`` or ``psi^n W^n``
     - 22 + 1
   * - forward butterfly sum, passes 2 to 7
     - ``x_n + x_{n+s}``
     - 1
   * - forward twiddle, passes 2 to 7
     - ``(x_n - x_{n+s})`` times ``W^k``
     - 22 + 1
   * - forward radix 4, pass 8
     - each of the four outputs
     - 1
   * - MAC product
     - each of the four real products of a term
     - 16
   * - accumulator
     - ``acc + re1 - re2`` and ``acc + im1 + im2``, exact modulo 2^48
     - none
   * - write-back
     - sum of the two lanes' partials, exact, to 32 bits
     - 16
   * - inverse radix 4, pass 1
     - each of the four outputs
     - 1
   * - inverse twiddle, passes 2 to 7
     - ``x_{n+s}`` times ``conj(W^k)``, then sum and difference exactly
     - 22, then 0
   * - inverse untwist, pass 8
     - ``u`` and ``v``, then ``u + v`` exactly
     - 22, then 0
   * - inverse rotator, pass 8
     - ``(d_re + d_im) * 0xB504F3`` and ``(d_im - d_re) * 0xB504F3`` with ``d = u - v``
     - 24
   * - recombiner
     - each half times 2^24, then ``lo + hi * 2^32`` modulo 2^64
     - none

The per-pass shifts are 1 for all eight forward passes, and 1, 0, 0, 0, 0, 0, 0, 0
for the inverse passes.

A MAC product is rounded before it enters the accumulator, and every sum after it
is exact, so the result does not depend on the order or grouping of the terms
unless the 48-bit accumulator wraps, which the scaling below excludes. Lane 0
sums terms 0 and 2, lane 1 terms 1 and 3, and the combiner adds both partials.
At one lane, lane 0 sums terms 0, 1, 2 and 3. Both give the same bits, so the
result is the same for every lane count.

Each lane holds the running sum of a component as a carry-save pair of 48-bit
words, which takes both rounded products in one 4:2 compression a cycle and is
resolved once per group by a 48-bit addition in the next stage. The pair is exact
modulo 2^48, so the partials are the same bits as those of a plain sum.

Key precomputation
~~~~~~~~~~~~~~~~~~

The key word for half ``h`` of ``K[j][p]`` at storage position ``m`` is, for each
component,

.. math::

   \mathrm{RNE}\Big(2^{-10} \sum_{n=0}^{1023} k_n \zeta^n\Big),
   \qquad \zeta = e^{i\pi(1 - 4f)/1024},\ f = \mathrm{bitrev9}(m)

where ``k_n`` are the signed 32-bit halves. The model computes it in float64 by
folding, twisting and a 512-point FFT. Its error is far below 2^-10 of a key
LSB, so the rounded words do not depend on it.

Scaling
~~~~~~~

Every scale is as fine as the word widths allow for any legal input, meaning
digits in [-2048, 2047] and any 64-bit key. A component never
exceeds the magnitude of its point, and a radix-2 stage at most doubles the
largest magnitude, so magnitudes are tracked.

- A folded digit point has magnitude at most ``2^11.5``. At a digit shift of 18,
  the pass-1 butterfly gives at most ``2 x 2^29.5 = 2^30.5``. That value feeds a
  32-bit multiplier input, so 18 is the largest digit shift that fits.
- Each forward pass doubles the bound and shifts by 1, so every stored point
  stays within ``2^29.5`` and every butterfly difference, which is a multiplier
  input, within ``2^30.5``. Pass 8 holds two stages and shifts by 1, which leaves
  the spectrum within ``2^30.5`` at a scale of 2^10.
- A stronger bound holds for the finished spectrum. A polynomial with
  coefficients of at most ``A`` has a spectrum of at most
  ``A / sin(pi/2048) = 651.9 A``, so a digit spectrum stays within ``2^30.35`` and
  a key half-spectrum within ``2^40.35``. Key words at ``2^-10`` therefore stay
  within ``2^30.35``. A key scale of ``2^-9`` would overflow.
- A term's product is then at most ``2^30.5 x 2^30.35 = 2^60.85``, and four terms
  at most ``2^62.85``. A product shift of 16 keeps the accumulator within
  ``2^46.85`` of its ``2^47`` limit. A shift of 15 would overflow it.
- A write-back shift of 16 keeps result words within ``2^30.85``.
- A result half has coefficients of at most ``4 x 1024 x 2^11 x 2^31 = 2^54``, so
  a folded point is at most ``2^54.5``. After ``s`` stages of the inverse, every
  point is ``2^s`` times a sum of ``2^(9 - s)`` folded points with unit phases,
  because the bins that a stage has combined form a coset of the frequencies. At
  the result scale of 2^-32, every stage's output is therefore within
  ``512 x 2^54.5 x 2^-32 = 2^31.5``. One shift of 1 is needed, and it is taken in
  pass 1, which leaves every later stage within ``2^30.5``.
- The inverse output holds each result half times ``2^-24``, so the recombiner
  shifts each half left by 24. The low 24 bits of every result are therefore 0.

The twiddles' own precision is ``2^-23``, and their error grows with the signal,
so for large signals it exceeds the rounding of the last bit. The extremes case
drives a digit spectrum and a key word to within 0.1% of their bounds and
overflows nothing.

Error bound
~~~~~~~~~~~

The error is measured as the signed distance modulo 2^64 between the engine's
result and the exact product of the decomposed digits and the key. The
decomposition's own rounding is part of TFHE and is not counted.

Two roundings set the error, both at the inverse output's resolution of 2^24 per
half. They are the write-back to 32 bits and the shift in the inverse's first
pass. The high half's error is multiplied by 2^32 in the recombination, so it
dominates. The error was measured on 40 products of uniformly random ciphertexts
and keys (81,920 coefficients) with ``python3 model/measure_error.py --products
40``:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - rms error
     - 2^58.59
   * - largest error
     - 2^60.93
   * - smallest per-product maximum
     - 2^60.12
   * - overflows
     - 0

Every result coefficient of a random product must lie within ``3 x 2^60`` of the
exact value. The model tests hold six products to this bound.

Two other placements of the inverse's scaling were also run. A write-back shift of
17 with no inverse shift gave an rms error of 2^58.86. A shift in the last inverse
pass instead of the first gave 2^57.99 but can overflow pass 1, so it is not
legal.

Note that the bound holds for random keys only. For a monomial times a monomial
the roundings need not average out, so we bound each half's error by adding the
largest error of every rounding point, carried to one output coefficient by the
inverse transform. An error of up to 0.5 in each component is up to 0.71 in any
direction.

.. list-table::
   :header-rows: 1

   * - rounding point
     - reaches one coefficient as
     - output LSBs
   * - write-back
     - 512 bins at 0.71, halved by the inverse's first pass
     - 181
   * - inverse pass 1
     - 128 points at 0.71
     - 91
   * - inverse twiddle products, passes 2 to 7
     - 64 + 32 + 16 + 8 + 4 + 2 = 126 products at 0.71
     - 89
   * - inverse pass 8, forward transform of the digits, key words, MAC products
     - together
     - less than 3
   * - sum
     -
     - 364, or 2^32.5

When the exponents sum to a multiple of 256 modulo 1,024, every bin's product is
the same up to sign, and so is its write-back error. These errors then add up in
the product's own coefficient, in one component at sums of 0 and 512 (up to 128
LSBs) and in both components at sums of 256 and 768 (up to 181 LSBs). The model
gives 113 LSBs for the monomial test's ``X^256`` times ``X^256`` and 174 LSBs
(2^31.44) for the digit ``-624 X^541`` times the key half
``-2,010,248,642 X^739``. The high half turns the bound into 2^64.5, so such a
product can leave a coefficient anywhere modulo 2^64. A result within a small
fraction of 2^64 for every key would need wider spectrum words than the
specification's 2x32. The monomial test therefore uses a key with a zero high
half.

Verification
~~~~~~~~~~~~

``python3 model/test_model.py`` runs the model's tests, and
``python3 model/gen_cases.py`` writes the test cases in ``tests/cases``. Every
check also runs once on a wrong model and must fail there.

.. list-table::
   :header-rows: 1

   * - test
     - checks
     - fails on
   * - random products
     - six products within ``3 x 2^60``, no overflow
     - a model without the rotator
   * - lane count
     - one and two lanes give identical bits
     - a 36-bit accumulator, which wraps
   * - monomial
     - ``2047 X^256`` times ``X^256`` lands on ``X^512``, for one half and
       through the whole product
     - a model without the rotator
   * - decomposition
     - digit ranges, rebuilding, and ties rounding up
     - a decomposer that rounds half down
   * - extremes
     - no overflow at the bounds
     - a forward pass without its shift
   * - key stream
     - beat and word order of the key words
     - two beats swapped
   * - committed cases
     - every case in ``tests/cases`` replays through the model from its beats
       to the same result beats and tables
     - one key bit changed

.. list-table::
   :header-rows: 1

   * - case
     - products
     - contents
   * - ``workload``
     - 4
     - random ciphertexts and keys
   * - ``monomial``
     - 1
     - D0 = ``2047 X^256`` and key term 0 ``B X^256`` with a zero high half
   * - ``extremes``
     - 1
     - digits at -2048 and 2047, key halves at their limits aligned on one bin,
       and ties in the decomposition

Power
-----

The engine saves dynamic power in two ways. Clock gates stop registers that
have no work, and each SRAM macro is selected only for the accesses listed
below. The Ilex-EPU interface defines from the ports when the engine is idle
(section Idle).

Clock gates
~~~~~~~~~~~

Every gate below is an ``epu_clock_gate``. Its enable is forced high while the core
reset is asserted, and ``scan_en`` opens it in ``shift`` mode. Synthesis adds
gates of its own for registers with a load enable, which are not listed.

.. list-table::
   :header-rows: 1
   :widths: 22 42 36

   * - gate
     - registers behind it
     - open while
   * - ``u_data_gate``, one per lane
     - the lane's datapath: read register, word holds, fold gather, rotator,
       butterfly, multipliers, add/subtract stage, write collector, MAC tags and
       the accumulator's carry-save pairs and partial sums
     - the lane has a transform job or is in its MAC phase, and until its last
       MAC products have left the four-stage product pipeline
   * - ``u_read_gate``, one per SRAM wrapper
     - the wrapper's read data register
     - the cycle after a read
   * - decomposer ``u_east_gate``
     - the ``ct_tdata`` and ``ct_tlast`` port registers
     - the ``ct_tready`` register is high
   * - key ingress ``u_west_gate``
     - the ``key_data`` and ``key_last`` port registers
     - the ``key_ready`` register is high
   * - recombiner ``u_east_gate``
     - the ``res_tdata`` and ``res_tlast`` registers
     - the output register is empty or ``res_tready`` is high

Lane control, the valid bits of the MAC pipeline and every SRAM macro run on
``core_clk`` itself. No macro is clocked by a lane's data clock.

The lane's write collector is behind ``u_data_gate`` and drives the write data
of its scratch, so the gate can be seen at the scratch's ``wd_in``. The last
pass of a forward transform is the only pass that reads the scratch in word
order. The collector takes its last value of the job 10 cycles after the edge
that takes that pass's read of word 255, and the sequencer can start the
lane's next job or MAC phase no earlier than 5 cycles after that. The scratch
therefore sees the same ``wd_in`` from the 10th to the 14th ``core_clk`` edge
after that read.

After a core reset, each lane's data clock gives its last edge at the second
``core_clk`` edge after ``core_rst_n`` rises, when the reset synchronizer
releases the engine, and then stays stopped until the lane's first transform
job. A lane ends its last inverse transform before the result of that product
is recombined, so its data clock is also stopped through the idle time that
follows a product.

SRAM selects
~~~~~~~~~~~~

A macro is selected (``ce_in`` high) only at the edges at which one of these
units reads or writes it:

.. list-table::
   :header-rows: 1

   * - macros
     - accesses
   * - D0 to D3
     - digit writes by the decomposer, transform reads and writes by the bank's
       lane, digit reads for the MAC phase
   * - R0 to R3
     - result writes by the MAC combiner, transform reads and writes by the
       bank's lane, reads by the recombiner
   * - scratch
     - transform reads and writes by its lane
   * - twist and twiddle tables
     - factor reads by their lane's transforms, table commands

While the engine is idle, no macro is selected except by a table command. A
table write selects the addressed table's macro in every lane, and a table
read selects lane 0's. The margins at the ends of the idle time are these:

- The recombiner's last read of a product is taken by its macro at the sixth
  ``core_clk`` edge before the edge that takes the last result beat, or
  earlier when ``res_tready`` stalls.
- The decomposer's first digit write of a product is taken at the third edge
  after the edge that takes the second ciphertext beat.

Three lanes
-----------

The three-lane derivative (level ``ilex_epu_3lane``) is revision 1 built with
LANES = 3. Its arithmetic, streams and registers are those of two lanes, and it
gives the same result bits. What changes is which lane reaches which bank, how
the transforms share the lanes, and the number of lane macros. Everything below
is read from the RTL at LANES = 3 and was checked in simulation, with the bench
and with the project's three-lane probe.

Bank reach
~~~~~~~~~~

Banks 0 to 3 are D0 to D3 and banks 4 to 7 are R0 to R3. At two lanes bank
``b`` is wired only to lane ``b mod 2``. At three lanes every bank is wired to
every lane, because a transform may run on any lane. Each bank's port is an
AND-OR multiplexer of the lanes whose 3-bit bank select names it and of the
bank's other users in the table below. There is no arbitration, since the
sequencer lets only one user reach a bank at a time. A lane's read data returns
through an eight-way select, set by the bank that the lane read two cycles
before.

.. list-table::
   :header-rows: 1

   * - bank
     - contents
     - forward transform
     - inverse transform
     - MAC
     - other users
   * - D0
     - level 1 digits of the mask
     - lane 0, 1 or 2
     -
     - read by lane 0 (term 0)
     - decomposer writes
   * - D1
     - level 2 digits of the mask
     - lane 0, 1 or 2
     -
     - read by lane 1 (term 1)
     - decomposer writes
   * - D2
     - level 1 digits of the body
     - lane 0, 1 or 2
     -
     - read by lane 0 (term 2)
     - decomposer writes
   * - D3
     - level 2 digits of the body
     - lane 0, 1 or 2
     -
     - read by lane 1 (term 3)
     - decomposer writes
   * - R0
     - output polynomial 0, low half
     -
     - lane 0, 1 or 2
     - written by the combiner (group 0)
     - recombiner reads
   * - R1
     - output polynomial 0, high half
     -
     - lane 0, 1 or 2
     - written by the combiner (group 1)
     - recombiner reads
   * - R2
     - output polynomial 1, low half
     -
     - lane 0, 1 or 2
     - written by the combiner (group 2)
     - recombiner reads
   * - R3
     - output polynomial 1, high half
     -
     - lane 0, 1 or 2
     - written by the combiner (group 3)
     - recombiner reads

The dispatch rule below uses only some of these paths. After MAC all three
lanes are free, so R0 and R3 always go to lane 0, R1 to lane 1 and R2 to lane
2, and lane 2 never takes D0, because lane 1 always frees before it. Nine of the
24 lane-to-bank paths (lane 0 with R1 and R2, lane 1 with R0, R2 and R3, and
lane 2 with D0, R0, R1 and R3) are wired, as the plan asks, so that the bank
array does not depend on the dispatch order, but this sequencer never selects
them. Which lane takes D0 to D3 depends on when the ciphertext arrives. The
bench case ``delayed_ciphertext`` offers each ciphertext late enough to send D2
to lane 0, D3 to lane 1 and, in a one-cycle window, D1 to lane 0, which the other
runs never do.

Transform schedule
~~~~~~~~~~~~~~~~~~

A waiting transform goes to the lowest-numbered free lane, one dispatch a
cycle. The inverse transforms R0 to R3 of one product go first, in order, then
the forward transforms D0 to D3 of the next. Forward transforms are dispatched
only once the decomposer has written the last digit of the ciphertext, so free
lanes stay idle until then, although D0 and D1 are complete after 512 beats.
MAC starts when all four forward transforms have finished, the previous result
has been recombined and lanes 0 and 1 are idle.

In steady state each interval has three rounds of transforms and the MAC
phase:

.. list-table::
   :header-rows: 1

   * - round
     - lane 0
     - lane 1
     - lane 2
     - cycles
   * - 1
     - R0
     - R1
     - R2
     - 2,176
   * - 2
     - R3
     - D0 of the next product
     - D1 of the next product
     - 2,176
   * - 3
     - idle
     - D2
     - D3
     - 2,176
   * - MAC
     - word 0
     - word 1
     - idle
     - 4,096

The next ciphertext is decomposed during round 1, and the result is recombined
during round 3. A forward transform is about 13 cycles shorter than an inverse
one, so D0 and D1 end before R3, and D2 and D3 take lanes 1 and 2. The interval
is ``3 x 2,176 + 4,096 = 10,624`` cycles, about 10,600. Decomposition ends about
1,100 cycles before round 2, so the ciphertext may start that much later without
lengthening the interval. If it starts later, R3 runs beside idle lanes and the
interval grows by the delay.

A single product has nothing to overlap. D0 to D2 run together and D3 alone,
and R0 to R2 together and R3 alone, so a product still takes four rounds of
transforms, as at two lanes, and about ``1,024 + 2 x 2,176 + 4,096 + 2 x 2,176
+ 1,024 = 14,848`` cycles. The third lane shortens the interval but not the
latency. The specification's figure of about 11,500 cycles per product at three
lanes is therefore the sustained interval, which the limits hold
(``bench_cycles_per_product`` at most 11,500). The latency has no three-lane
target and is recorded only.

We measured both figures with the bench's workload test (``+test=workload``,
four back-to-back products, ``core_clk`` at 0.68 ns):

.. list-table::
   :header-rows: 1

   * - run
     - ``FIGURE cycles_per_product``
     - ``FIGURE latency_cycles``
   * - revision 1 at three lanes, bench built from the copy that
       ``make lanes3-source`` makes
     - 10568
     - 14783
   * - revision 0 at three lanes, ``scripts/run_lanes.sh 3``
     - 10568
     - 14783
   * - revision 0 at two lanes, ``scripts/run_lanes.sh 2``
     - 12724
     - 14785

In the three-lane runs a forward transform took about 2,145 cycles and an
inverse about 2,157 from its dispatch to the lane's next dispatch, and the MAC
phase 4,118 cycles from its start to the last result write. Products 1 to 3
followed each other at 10,568 cycles each.

Lane 2 during MAC
~~~~~~~~~~~~~~~~~

The sequencer starts and stops MAC in lanes 0 and 1 only. Lane 2 has no
transform job during MAC either, because every forward transform of the product
has finished before MAC starts, and the previous product's inverse transforms
before that. Its ``u_data_gate`` enable is therefore low for the whole MAC
phase, and none of its three macros is selected. In the workload run lane 2's
data clock was open in none of the 16,476 cycles of the four MAC phases.

Lane 2 carries no MAC logic. The sequencer starts MAC in lanes 0 and 1 only,
and the key ingress gives lane 2 no key words, so a lane numbered 2 or higher is
built without the MAC tags, digit buffers, accumulator, digit prefetch and MAC
phase. Its lead multiplier takes the joined form of the twiddle multiplier,
because the per-product trees serve only the MAC, and the sequencer has MAC
start and stop registers for lanes 0 and 1 alone. This logic is left out in the
RTL, since synthesis keeps every register, including one that never leaves its
reset value. Lane 2 then has 27,445 cells against about 32,400 for lanes 0 and
1, and the same source at two lanes synthesizes to the same figures as before.

Key stream and combiner
~~~~~~~~~~~~~~~~~~~~~~~

The key stream is distributed as at two lanes:

.. list-table::
   :header-rows: 1

   * - ``key_data`` bits
     - lane
     - terms (beat ``t`` = 0, then ``t`` = 1)
   * - 63:0 (word 0)
     - 0
     - 0, then 2
   * - 127:64 (word 1)
     - 1
     - 1, then 3
   * - none
     - 2
     - none

``key_ready`` runs at full rate, one beat a cycle for the 4,096 beats of a
product. The combiner still adds two partial sums, lane 0's and lane 1's, and
has no input from lane 2. A key word takes the same path as at two lanes. It
reaches its lane's accumulator at the sixth ``core_clk`` edge after the edge
that accepts it, and the resolved partial sum at the seventh, within the key
cache's bound of 8. Every key word took 6 in the twelve bench runs at three
lanes, and the project's three-lane probe holds the bound in the workload and
stall runs.

ID and software
~~~~~~~~~~~~~~~

ID reads 0x4550_5513 in revision 1 at three lanes (0x4550_5503 from revision 0
built at three lanes). Nothing else that software sees changes:

- STATUS, PRODUCT_COUNT and the interrupt are the same, and no bit names a lane.
- The tables have the same offsets and indexes, with no address for lane 2. A
  TABLE_CMD write puts the staged entry into the table of all three lanes at
  once, so a table load takes as long as at two lanes. A read returns lane 0's
  entry, so the copies in lanes 1 and 2 cannot be read back.
- The host's order of table loads in the Ilex-EPU interface (section Tables)
  applies unchanged.

Memories
~~~~~~~~

Three lanes use 17 SRAM macros, 14 of them ``fakeram_256x128`` and 3
``fakeram_256x64``. Each is found by its instance path in the netlist:

.. list-table::
   :header-rows: 1

   * - macros
     - size
     - instance path
   * - D0 to D3
     - 256x128
     - ``u_bank_array.g_bank[b].u_sram.u_macro``, ``b`` = 0 to 3
   * - R0 to R3
     - 256x128
     - ``u_bank_array.g_bank[b].u_sram.u_macro``, ``b`` = 4 to 7
   * - scratch of lane ``L`` (0 to 2)
     - 256x128
     - ``g_lane[L].u_lane.u_scratch.u_macro``
   * - twist table of lane ``L``
     - 256x128
     - ``g_lane[L].u_lane.u_twist.u_macro``
   * - twiddle table of lane ``L``
     - 256x64
     - ``g_lane[L].u_lane.u_twiddle.u_macro``

Size
~~~~

The first synthesis at three lanes gave 106,637 cells, 21,557 of them
registers, and with lane 2's MAC logic left out 106,639 cells, 21,439 of them
registers. That is above the plan's trigger of 105,000 cells for hardening the
lane as a partition, but below the 110,000 synthesized cells that sign-off fits
in one level on this kit. The derivative therefore stays flat, like the
two-lane block, and a later change that takes it past 110,000 cells reopens
the question.

Floorplan
---------

The floorplan follows.

Clocking
--------

Clocking follows.
