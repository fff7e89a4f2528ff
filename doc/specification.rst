nene-edch specification
=======================

nene-edch is the receiver for one E-DCH user of a NodeB baseband chip. It
despreads the E-DPDCH multicode set and the control channels of one uplink,
decodes the E-DPCCH, and turns each 2 ms TTI into chase-combined soft-bit
triplets for the turbo decoder. The chip holds eight copies. We harden it as one
flat block, ``nene_edch``, on IHP SG13G2 at 85 MHz. Each copy serves one user at
up to 2xSF2+2xSF4.

This document is the plan in its fixed form. The ports, registers and the
outcome of every collision at the ports are in *nene-edch interface*. The
limits that sign-off holds the block to are the specification's limits, kept
with the sign-off configuration.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - name
     - kind
     - figures
   * - ``core_clk``
     - clock
     - 11.76 ns in ``func`` (85 MHz), 40 ns in ``shift``. Uncertainty 0.35 ns
       setup and 0.05 ns hold. Setup is met at the slow corner (1.08 V,
       125 C), hold at the slow and the fast corner.
   * - ``ring_clk``
     - clock
     - 50 ns in ``func``, 40 ns in ``shift``, asynchronous to ``core_clk``.
       Uncertainty 1.5 ns setup and 0.05 ns hold.
   * - ``core_rst_n``
     - reset
     - Active low. A two-stage synchronizer and two more flops let the core
       logic enter and leave reset only at a ``core_clk`` edge. The SRAM
       clocks stop one edge before the reset asserts. ``scan_mode`` bypasses
       them.
   * - ``ring_rst_n``
     - reset
     - Active low, asserted asynchronously, released through a two-stage
       synchronizer. ``scan_mode`` bypasses the synchronizer.
   * - ``func``
     - mode
     - ``scan_en`` = 0, ``scan_mode`` = 0.
   * - ``shift``
     - mode
     - ``scan_en`` = 1, ``scan_mode`` = 1, both clocks at 25 MHz, each domain
       on its own scan chains.

Every crossing between the two clocks, and both reset inputs, are bounded by a
10 ns maximum delay. Transitions are held to 1.2 ns on data nets, about a
tenth of the ``core_clk`` period, and to 0.4 ns on clock nets, which keeps
short-circuit power down and the timing tables within their characterized
range. Each domain's reset alone is specified in the interface
notes. In short, a port whose logic is in reset accepts nothing, the other
domain keeps running, and output-port registers take a reset that asserts at
their clock edge, so a reset never changes a chip-level output between edges.

The core reset is synchronous in both directions because the E-TFCI table must
survive it. A reset that asserts between clock edges clears the SRAM input
registers inside the macro's setup and hold window (hold is up to 1.05 ns at
the slow corner), and it can drop a clock-gate enable just as the gate's latch
closes, which gives a short clock pulse. Either can damage an entry that the
back end then uses without a reload. With ``core_rst_n`` falling between edges
E0 and E1, the synchronizer's second flop falls at E1, a third flop falls at E2
and closes every SRAM clock gate from E3 on, and a fourth flop asserts the
reset just after E3, while no SRAM clock runs. On release the logic leaves
reset just after E4. ``core_clk`` must therefore run during a core reset, which
lasts at least three edges, also at power-up. The ring node holds no SRAM, so
its reset keeps the asynchronous assertion.

Number formats
--------------

All values are two's complement. We write ``rs(x, s, N)`` for the rounding and
saturation that every stage applies:

* for ``s`` = 0 the value is ``x``, otherwise ``floor((x + 2^(s-1)) / 2^s)``,
  which is round half up,
* the result is then clamped to ``[-2^(N-1), 2^(N-1) - 1]``.

``sat(x, N)`` is the clamp alone. A bit ``b`` is sent as the antipodal value
+1 for 0 and -1 for 1, so a positive soft value stands for bit 0.

.. list-table::
   :header-rows: 1

   * - value
     - width
     - where
   * - antenna samples, I and Q
     - 8
     - ``smp_data``
   * - descrambled chip, I and Q
     - 10
     - finger (a sample of -128, -128 gives +256)
   * - channel estimate, I and Q
     - 8
     - finger
   * - finger output per position
     - 14
     - finger to combiner
   * - symbol
     - 6
     - symbol buffer
   * - E-DPCCH soft value
     - 8
     - combiner to decoder
   * - soft bit
     - 5
     - HARQ store and ``sb_data``

Data flow
---------

Samples arrive once per half-chip, nominally every 11.07 cycles (7.68 MHz into
85 MHz) and never closer than 10 cycles. One chip is about 22 cycles and one
TTI of 7,680 chips about 170,000 cycles.

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - function
   * - sample input
     - ``edch_sample_in``
     - input register, TTI position counter, delay-line writes
   * - delay line
     - ``edch_delay_line``
     - 64-chip window over both antennas in the 256x16 two-port SRAM, and the
       read schedule of the fingers
   * - code generator
     - ``edch_long_code``
     - the user's long scrambling code, one chip per chip event, shared by
       every finger
   * - rake finger x ``NUM_FINGERS``
     - ``edch_finger``
     - descrambling, SF2 despreading of the four E-DPDCH positions, SF256
       DPCCH and E-DPCCH, pilot channel estimate, maximal-ratio weighting in
       one multiplier with operand isolation
   * - combiner
     - ``edch_combiner``
     - sums the fingers, rounds to 6-bit symbols, packs 10 a word into the
       fill half of the symbol ping-pong, sums E-DPCCH soft values
   * - E-DPCCH decoder
     - ``edch_edpcch_dec``
     - maximum likelihood decoding of the (30,10) code by 16 masked 32-point
       Hadamard transforms, DTX threshold
   * - TTI back end
     - ``edch_backend``
     - E-TFCI lookup and check, HARQ decision, the streamed pass
       (de-interleaving, SF4 folding, chase combining, de-rate-matching, bit
       separation), output FIFO to ``sb_*``, the ``edpcch_*`` result
   * - HARQ store
     - ``edch_harq``
     - four bank wrappers, bank select, read-modify-write pipeline
   * - symbol store
     - ``edch_symbol_buf``
     - two bank wrappers and ping-pong ownership
   * - ring node
     - ``edch_ring``, ``edch_config``
     - ``ring_clk`` node, registers, E-TFCI table access, crossings into
       ``core_clk``
   * - pass-through
     - ``edch_chipsum_pipe``
     - two 97-bit stages gated by valid

``NUM_FINGERS`` sizes the block (6 to 10 are accepted). Because the delay line
aligns the paths, every finger works on the same chip index, so one code
generator serves all fingers and the combiner sums aligned symbols.

Size
~~~~

The cell figure is the synthesized netlist's logic cells, buffers and ties
aside, as sign-off's size check counts them. The first synthesis at 8 fingers
gave 28,255 logic cells, of which the fingers took 14,698 (1,837 each), the
decoder 4,190 and the combiner 1,625. Two more fingers add about 4,000, so we
set ``NUM_FINGERS`` to 10, the value nearest the planned 32,000. At 10 fingers
synthesis gave 32,351 logic cells, 34,160 cells in all and 5,867 registers.
The frozen RTL, with the clock-gating rework of the Power section, gave
33,893 logic cells, 35,734 cells in all and the same 5,867 registers. With the
core reset change it gave 33,756 logic cells, 35,569 cells in all and 5,869
registers. The current RTL, with the early-marker cut state, the 3GPP coding
and repeated blocks, gives 36,613 logic cells, 38,698 cells in all and 6,122
registers. The pass front, with its channel-bit address pipeline, takes 826
logic cells, and each of the two rate matching sequences (one in the pass
front, one in de-rate-matching) takes 785.
Hold buffers, clock buffers and ties add about 5,000 cells in the layout.

Sample input and chip events
----------------------------

The TTI position counter ``p`` runs from 0 to 15,359 in half-chips. A sample
with ``smp_tti_start`` sets ``p`` to 0 and takes ``smp_tti_num`` as the TTI
number (the TTI count modulo 40, so the HARQ process is the number modulo 8 and
the subframe the number modulo 5). Any other sample advances ``p``. From 15,359
it wraps to 0, and the number then advances by one modulo 40. Before the first
start marker after a core reset no TTI is known. A start marker on the sample
that follows ``p`` = 15,359 is on time, since ``p`` would wrap there anyway.
Any other start marker is early and cuts a TTI short (see TTI cut short).

The delay line holds 128 half-chip positions for each antenna. A sample is
written twice, once per antenna, at address ``{antenna, p[6:0]}`` with Q in the
upper byte. Because 15,360 is a multiple of 128, the window runs on across TTI
boundaries.

After both writes of every sample with odd ``p`` comes a chip event, which
despreads one chip ``n`` of TTI ``T``:

* for ``p`` >= 127, ``T`` is the TTI that ``p`` belongs to and
  ``n = (p - 127) / 2``,
* for ``p`` < 127, ``T`` is the previous TTI and ``n = (p + 15233) / 2``, but
  only while ``T`` is in flight.

A TTI is in flight from its chip-0 event to its chip-7,679 event, which ends
it. So chip 0 of a TTI is despread at ``p`` = 127 and its chip 7,679 at ``p`` =
125 of the next TTI, and once chip 7,679 is despread the samples up to ``p`` =
126 give no chip event, also after an early start marker. The antenna stream
is continuous, and the sender keeps sending samples after a TTI so that its
last chips are despread. A finger with delay
``d`` (0 to 127 half-chips) on antenna ``a`` takes chip ``n`` from the sample at
position ``2n + d``, address ``{a, (2n + d) mod 128}``. At the chip event the
window holds positions ``2n`` to ``2n + 127``.

Delay-line read schedule
~~~~~~~~~~~~~~~~~~~~~~~~

Chip ``n`` is read between the second write of sample ``2n + 127`` and the
first write of sample ``2n + 128``, which overwrites sample ``2n``. At the
10-cycle minimum spacing that leaves 8 cycles after the two writes. Port B reads
in every one of them and port A in those outside its write cycles, so the 10
reads of the largest configuration fit in 5 cycles. The wrapper asserts that no
read address equals a write address in the same cycle, because the two-port
macro has no collision handling.

Long scrambling code
--------------------

The code is the uplink long scrambling code of TS 25.213 (*Spreading and
modulation (FDD)*, section 4.3.2.2, *Long scrambling sequence*), built from
two 25-stage sequences:

* ``x(i+25) = x(i+3) xor x(i)``,
* ``y(i+25) = y(i+3) xor y(i+2) xor y(i+1) xor y(i)``, with ``y(0..24)`` all
  ones.

The state at chip ``i`` is the 25-bit vector whose bit ``k`` is ``x(i+k)``
(likewise ``y``). The register ``XSTATE[sf]`` holds the x state at frame chip
7,680 x ``sf``. The y states at the same chips follow from the recursion and are
constants in the RTL. At chip 0 of a TTI the generator loads the states for
subframe ``num mod 5`` and then steps once per chip event.

* ``c1(n) = x(n) xor y(n)``,
* ``c2(n) = x(n+4) xor x(n+7) xor x(n+18) xor y(n+4) xor y(n+6) xor y(n+17)``,
* ``a(n)`` is the antipodal value of ``c1(n)`` and ``b(n)`` that of
  ``c2(2 floor(n/2))``, the even chip of the pair,
* ``s(n) = b(n)`` for even ``n`` and ``-b(n)`` for odd ``n``.

A sample (I, Q) of chip ``n`` descrambles to ``I' = a(n) (I + s(n) Q)`` and
``Q' = a(n) (Q - s(n) I)``, which is the sample times the conjugate of the
complex code ``a(1 + j s)``. The results need 10 bits, because a sample of (-128, -128) gives +256.

Rake finger
-----------

Assignment and slot boundaries
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each finger has a register with an enable, an antenna and a delay. The front
end is on while any finger is enabled. Delay-line writes, the code generator and
the fingers run only then, or while a TTI is still being despread.

* ``window_full`` is set once 128 consecutive samples have been written since
  the front end came on, and cleared when it goes off.
* ``code_valid`` is set at a chip-0 event when the front end is on and the
  window is full, since the code is loaded then. It is cleared with the front
  end.
* A slot boundary is the chip event of a chip with ``n mod 2560 = 0``. There
  each finger takes its register: the effective enable is the enable and
  ``code_valid`` (as updated at that same event), and antenna and delay are
  copied.
* A finger is fresh in a slot when it is enabled and was not enabled in the
  previous slot, or its antenna changed, or its delay moved by more than one
  half-chip. A tracking step of one half-chip keeps the estimate.
* Every finger is fresh at the first slot boundary after an early start
  marker. That boundary is chip 0 of the TTI that the marker starts (or of a
  later one, if more early markers follow before it), so slot 0 of that TTI
  carries zero weight. The slot that the marker cut has only part of its
  pilots, and before symbol 7 its sums are not yet scaled.

Register writes between boundaries wait for the next boundary. A TTI is
processed, that is despread into the symbol buffer, decoded and reported, only
when at least one finger is enabled at its chip 0. An unprocessed TTI produces
nothing and counts as DTX for its HARQ process. The sample input, which runs
while the front end is off, tells the back end of every numbered TTI at its
chip 0 with a flag saying whether it is processed. The back end keeps these in
a two-entry queue and applies the count step of an unprocessed TTI in TTI
order with the decisions of processed ones, since the chip 0 of TTI ``t + 1``
comes before the decision of TTI ``t``.

TTI cut short
~~~~~~~~~~~~~

An early start marker restarts ``p`` and with it the chip events, which follow
the new ``p`` as above. A TTI that has not reached its chip 0 when the marker
comes produces nothing and is never counted. An unprocessed TTI cut after its
chip 0 counts once for its process like any unprocessed TTI. A processed TTI
that is in flight when an early marker comes is cut, and the rest of this
section is about such a TTI.

Which TTI a marker cuts follows from the in-flight rule. We write "a marker at
half-chip ``h``" for a marker on the sample that would have been half-chip
``h``. For a processed TTI ``T`` followed on time by ``T + 1``:

.. list-table::
   :header-rows: 1

   * - marker at
     - outcome
   * - half-chip 128 to 15,359 of ``T``
     - ``T`` is cut
   * - half-chip 1 to 125 of ``T + 1``
     - ``T`` is cut, since its chip 7,679 is not yet despread, and ``T + 1``
       is cut before its chip 0
   * - half-chip 126 or 127 of ``T + 1``
     - ``T`` has left flight and is decided as usual, and ``T + 1`` is cut
       before its chip 0
   * - half-chip 128 or later of ``T + 1``
     - ``T + 1`` is cut if it is processed

The new TTI's half-chips 1 to 125 give the cut TTI's chip indices 7,617 to
7,679, some of which may have been despread before. Its chip-7,679 event, at
half-chip 125 of the new TTI unless a further early marker comes first, ends
its flight. Its symbols and E-DPCCH values are never used. The cut TTI is
handed over at the end of its last pair like any processed TTI and then:

* It is decided once, in TTI order, at most 650 cycles after its hand-over
  (see Decision).
* It is reported as DTX whatever the decoder's metric and DTX_THRESHOLD, with
  ``dtx`` 1, ``dropped`` 0, happy bit 0, RSN 0 and E-TFCI 0 (``edpcch_data`` =
  0x800). ``dropped`` is 0 also when the TTI found no free symbol bank, and
  the dropped-TTI count of the STATUS register does not step.
* Its process steps its count as after any DTX TTI. The stored flag, the stored
  RSN and the stored E-TFCI stay as they were.
* It delivers no soft bits, and no HARQ word is read or written for it.
* Its symbol bank is freed when its flight ends. The bank becomes free
  instead of full at the hand-over that follows its chip-7,679 event, and
  the next TTI asks for a bank only after that hand-over, so it never finds
  the cut TTI's bank taken (see Symbol ping-pong).

The TTI that an early marker starts is processed or not by the usual rule at
its chip 0, and every finger is fresh there (see Assignment and slot
boundaries).

Cut state
^^^^^^^^^

The cut state has three parts: whether a TTI is in flight, the cut of the TTI
being despread, and the cut of the TTI being decided. The cut of the TTI being
despread is held in two registers, because the next TTI's chip 0 can come
before the hand-over. The four registers take the core reset.

.. list-table::
   :header-rows: 1

   * - register
     - set or taken
     - cleared
   * - in flight (``chips_started``)
     - set at a chip-0 event
     - at a chip-7,679 event
   * - cut of the TTI in flight (``cut_flight``)
     - taken from the in-flight register at every early marker, so set when
       the marker comes while a TTI is in flight
     - at a chip-0 event
   * - cut of the TTI that ended last (``cut_ended``)
     - taken from ``cut_flight`` at every sample at ``p`` = 125, which is the
       chip-7,679 event whenever a TTI is in flight
     -
   * - cut of the TTI being decided (``cut_decided``)
     - taken from ``cut_ended`` at every hand-over
     -

The first three change only at the count edge of a sample (a marker, a
chip-0 event or a sample at ``p`` = 125), and a marker never shares its sample
with either event. The hand-over comes 19 to 25 cycles after the chip-7,679
event, depending on the code set, and the next sample at ``p`` = 125 at least
1,260 cycles after it, so ``cut_ended`` is steady at every hand-over. Hence:

* A marker in the same cycle as a hand-over, or anywhere between a chip-7,679
  event and its hand-over, never changes the cut of the TTI handed over. It
  cuts the next TTI if that TTI is in flight, that is, if its chip 0 came
  before the marker, and otherwise it cuts nothing. The next chip 0 comes at
  least 20 cycles after the chip-7,679 event, so the earliest marker that cuts
  the next TTI (at its half-chip 128) comes at least 30 cycles after it.
* The decision of a TTI reads ``cut_decided``, which stays steady until the
  next hand-over, and no hand-over comes before the decision is made.

Despreading
~~~~~~~~~~~

For chip pair ``k`` (chips ``2k`` and ``2k+1``):

* ``A = (I'(2k) - I'(2k+1)) + j (Q'(2k) - Q'(2k+1))`` on C2,1,
* ``B = (I'(2k) + I'(2k+1)) + j (Q'(2k) + Q'(2k+1))`` on C2,0.

For the SF256 control symbol ``q = floor(n / 256)`` (30 a TTI, 10 a slot):

* ``D(q)`` is the sum of ``I' + jQ'`` over its 256 chips (DPCCH, C256,0),
* ``E(q)`` is the same sum with the sign ``+1`` for ``n mod 256 < 128`` and
  ``-1`` above (E-DPCCH, C256,1).

The codes and branches are those of TS 25.213 for the DPCCH, E-DPCCH and
E-DPDCH without a DPDCH (section 4.2.1, *Dedicated physical channels*, and
the code allocation of section 4.3.1.2). The four E-DPDCH positions are
numbered as follows.

.. list-table::
   :header-rows: 1

   * - position
     - code and branch
     - carries
   * - 0
     - C2,1 on I
     - E-DPDCH1 of 2xSF2 and 2xSF2+2xSF4
   * - 1
     - C2,1 on Q
     - E-DPDCH2 of the same
   * - 2
     - C2,0 on I
     - the C4,1 code on I after SF4 folding
   * - 3
     - C2,0 on Q
     - the C4,1 code on Q after SF4 folding

Channel estimate
~~~~~~~~~~~~~~~~

The DPCCH is on the Q branch. Symbols 0 to 5 of each slot are pilots, as in
the uplink DPCCH slot formats with six pilot bits (TS 25.211, *Physical
channels and mapping of transport channels onto physical channels (FDD)*,
section 5.2.1, *Dedicated uplink physical channels*). Pilot ``k`` of the slot
with frame index ``3 (num mod 5) + floor(n / 2560)`` is bit ``k`` of the
pattern below, which is the pilot bit pattern of that section for six pilot
bits. Bits 0 and 3 are 1 in every slot, and bits 1, 2, 4 and 5 carry the frame
synchronization words C1, C2, C3 and C4. The other four DPCCH symbols are not
used.

.. list-table::
   :header-rows: 1

   * - slot
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
     - 12
     - 13
     - 14
   * - pilot bits 5..0
     - 1F
     - 19
     - 2D
     - 09
     - 2B
     - 1F
     - 0F
     - 0B
     - 1D
     - 3F
     - 2D
     - 3B
     - 0B
     - 39
     - 39

Over the six pilots of a slot the finger sums ``H = sum p_k (-j) D(q)`` with
``p_k`` the antipodal pilot value, in 20-bit accumulators. The estimate made in
slot ``s`` is ``h = (rs(Re H, EST_SHIFT, 8), rs(Im H, EST_SHIFT, 8))``. It
weights slot ``s + 1`` when the finger is enabled and not fresh there. In a
fresh slot, and after a slot in which the finger was off, the weight is zero.

Maximal-ratio weighting
~~~~~~~~~~~~~~~~~~~~~~~

One multiplier per finger, time shared, forms with ``h = (hr, hi)`` of the slot
that holds the chips:

* ``y0 = Re A hr + Im A hi`` and ``y1 = Im A hr - Re A hi``,
* ``y2 = Re B hr + Im B hi`` and ``y3 = Im B hr - Re B hi``,
* ``F_p(k) = rs(y_p, 4, 14)`` for the positions of ``CODE_SET_MAX`` only (see
  E-TFCI table),
* for the E-DPCCH, ``E10 = (rs(Re E, 7, 10), rs(Im E, 7, 10))``,
  ``ye = Re E10 hr + Im E10 hi`` and ``Fe(q) = rs(ye, 4, 14)``.

The multiplier operands are held while the finger has nothing to weight, so a
finger without work does not toggle it. A disabled finger contributes zero.

Combiner
--------

The combiner sums the fingers exactly in 18 bits and rounds:

* ``sym_p(k) = rs(sum F_p(k), SYM_SHIFT, 6)`` for ``k`` = 0 to 3,839,
* ``ec(q) = rs(sum Fe(q), EC_SHIFT, 8)`` for ``q`` = 0 to 29.

Symbol ``k`` of position ``p`` goes to word ``p x 384 + floor(k / 10)`` of the
TTI's bank, lane ``k mod 10`` at bits ``6 lane + 5`` to ``6 lane``. Bits 63 to 60
are zero. Only the positions of ``CODE_SET_MAX`` (see E-TFCI table), sampled
at chip 0, are written. The 30 E-DPCCH soft values are handed to the decoder with the TTI.

E-DPCCH code and decoder
------------------------

The E-DPCCH is coded as in TS 25.212 (*Multiplexing and channel coding
(FDD)*, section 4.9, *Coding for E-DPCCH*). Its ten information bits are
``a0`` to ``a9``, where ``a0`` is the happy bit, ``a1`` and ``a2`` are RSN bits 0
and 1, and ``a3`` to ``a9`` are E-TFCI bits 0 to 6. So ``a_n`` is bit ``n`` of the
10-bit number ``{etfci, rsn, happy}``. The code bits are

* ``b_i = (a0 M(i,0) xor ... xor a9 M(i,9))`` for ``i`` = 0 to 29,

with the basis sequences ``M(i,n)`` of the (32,10) TFCI code (TS 25.212,
section 4.3.3, *Coding of Transport-Format-Combination Indicator (TFCI)*).
Bit ``b_i`` is E-DPCCH symbol ``i`` of the TTI. Rows 30 and 31 of the basis
are not sent.

The basis has a simple structure, which the decoder uses:

* columns 0 to 4 of row ``i``, read as the 5-bit number ``v(i)`` with column 0
  as bit 0, give ``v(i) = i + 1`` for ``i`` = 0 to 14 and ``v(i) = i + 2`` for ``i``
  = 15 to 29, so rows 0 to 29 cover every ``v`` but 0 and 16,
* column 5 is all ones,
* columns 6 to 9 are the masks. Bit ``i`` of the words below is ``M(i,n)``.

.. list-table::
   :header-rows: 1

   * - column
     - rows 29..0
   * - 6
     - 3B83E30A
   * - 7
     - 38EDD9C0
   * - 8
     - 35364FA8
   * - 9
     - 22BD761C

The 32-bit code has minimum distance 12 and the 30 bits sent have 10. The
first-order part (columns 0 to 5) is a Hadamard code over ``v``, whatever the
masks are.

The decoder places ``r(v(i)) = ec(i)`` for ``i`` = 0 to 29 and ``r(0) = r(16) =
0``. For each of the 16 mask combinations ``m`` (bit 0 selects column 6, bit 3
column 9) it removes the mask from the signs and runs a 32-point fast Hadamard
transform ``F_m(j) = sum r(v) s_m(v) (-1)^(j . v)`` over ``v``, where ``s_m(v)``
is -1 when the selected columns add to 1 in the row of ``v``. It keeps the
first largest ``|F_m(j)|`` in the order ``m`` outer, ``j`` inner. Then ``a0`` to
``a4`` are the bits of ``j``, ``a5`` is 1 when ``F`` is negative, and ``a6`` to
``a9`` are the bits of ``m``. If the largest magnitude is below
``DTX_THRESHOLD`` the TTI is DTX, and E-TFCI, RSN and happy bit are reported as
zero. The transforms are 13 bits wide. The decoder gives its result 610
cycles after its start, which is the TTI's hand-over.

E-TFCI table
------------

The table is 128 entries of 32 bits, two to a word of the 64x64 SRAM (entry
``e`` in word ``e / 2``, the odd entry in the upper half).

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 1:0
     - code set: 0 = 1xSF4, 1 = 2xSF4, 2 = 2xSF2, 3 = 2xSF2+2xSF4
   * - 15:2
     - ``nt``, triplets of the TTI
   * - 30:16
     - ``np = 3 nt - Nch`` modulo 2^15, the punctured bits, or minus the
       repeated bits
   * - 31
     - valid

.. list-table::
   :header-rows: 1

   * - code set
     - positions
     - physical channels in order
     - channel bits ``Nch``
   * - 0
     - 2
     - (2, SF4)
     - 1,920
   * - 1
     - 2, 3
     - (2, SF4), (3, SF4)
     - 3,840
   * - 2
     - 0, 1
     - (0, SF2), (1, SF2)
     - 7,680
   * - 3
     - 0 to 3
     - (0, SF2), (1, SF2), (2, SF4), (3, SF4)
     - 11,520

``CODE_SET_MAX`` is the user's largest code set. A user sends smaller blocks
on smaller code sets (TS 25.212, *Determination of SF, modulation scheme and
number of PhCHs needed* under section 4.8.4), so the fingers despread and the
combiner writes the positions of every code set up to ``CODE_SET_MAX``:
position 2 for 0, positions 2 and 3 for 1, and all four for 2 and 3.

An entry is accepted when it is valid, 1 <= ``nt`` <= ``Nch`` of its code
set, bits 30:16 equal ``(3 nt - Nch) mod 2^15``, and its code set is at most
the TTI's ``CODE_SET_MAX``. Every symbol and HARQ address of the pass is then
bounded by the code set's count, so an unwritten or inconsistent entry can
neither hang the back end nor reach another process's region. A TTI whose
entry fails is dropped. The bound ``nt`` <= ``Nch`` is the same as ``np`` <= 2
``nt``. The largest entry of 2xSF2+2xSF4 has ``nt`` = 11,520 and ``np`` =
23,040, which leaves the systematic bits alone. The field
holds ``np`` modulo 2^15 and not as a signed number, because ``np`` runs from
-11,517 to 23,040. Its sign follows from ``nt`` against ``Nch / 3``, so 1xSF4
with ``nt`` = 400 has ``np`` = -720 and the field 0x7D30.

TTI back end
------------

Decision
~~~~~~~~

Each processed TTI is decided in TTI order once its symbols are complete:

1. The E-DPCCH is decoded. A DTX TTI, and every processed TTI cut short (see
   TTI cut short), is reported as DTX, steps its process's count and delivers
   nothing.
2. Otherwise the entry is looked up. If the TTI was not written (ping-pong) or
   the entry is not accepted, the TTI is reported dropped, its process's stored
   flag is cleared, and nothing is delivered.
3. Otherwise the TTI is reported, the combine decision is made, and the pass
   runs.

The report of a TTI comes before its first triplet, and may come before the
last triplet of the previous TTI. A DTX TTI that found no free symbol bank is
reported as DTX, since it had nothing to deliver.

HARQ rule
~~~~~~~~~

Each of the eight processes keeps a stored flag, the last stored RSN, its
E-TFCI and a count ``cnt`` of its TTIs since the store (saturating at 3). The
cell runs redundancy version 0 only, so combining is a sum in the channel-bit
domain.

* At every TTI of the process ``cnt' = min(cnt + 1, 3)``.
* The TTI combines when the flag is set, its RSN is not 0, its RSN equals
  ``min(last RSN + cnt', 3)`` and its E-TFCI equals the stored one. Otherwise
  it overwrites without reading.
* A delivered TTI sets the flag, stores RSN and E-TFCI and clears the count. A
  DTX or unprocessed TTI sets ``cnt = cnt'``. A dropped TTI clears the flag.
* A core reset clears every flag. A write to an E-TFCI entry clears the flag
  of every process that holds that E-TFCI.

The count is what separates a retransmission from a new packet after a missed
TTI. When packet A is stored with RSN 0 and the next TTI of the process is lost,
A's next retransmission carries RSN 2 and combines, while a new packet B lost at
RSN 0 comes back with RSN 1 and overwrites. The 2-bit RSN limits this. A new packet whose
transmissions at RSN 0, 1 and 2 are all lost comes back at RSN 3 and cannot be
told from the old packet's retransmission, so it combines onto it.

Each processed TTI is decided at most 650 cycles after its hand-over (19 to
25 cycles after its chip-7,679 event), whether or not a pass is running,
because its E-DPCCH soft values are held for only 2,000 cycles. Only the pass
waits for the previous one.

The pass
~~~~~~~~

The coding chain that the pass undoes is that of TS 25.212, section 4.8,
*Coding for E-DCH*. The cell sends redundancy version 0 only. A block is
fitted to the ``Nch`` channel bits of its code set by puncturing when ``np``
>= 0 and by repetition when ``np`` < 0. A user repeats when its block is
smaller than its code set (TS 25.212, *Determination of SF, modulation scheme
and number of PhCHs needed* under section 4.8.4, puts a block of 961 to 1,919
coded bits on 1xSF4 with 1,920 channel bits). The chain is:

* Bit separation (*HARQ bit separation*, as for the HS-DSCH): triplet ``k``
  (0 to ``nt - 1``) is the systematic bit ``s_k``, parity 1 bit ``p1_k`` and
  parity 2 bit ``p2_k``.
* Rate matching (*HARQ rate matching stage*, the second stage of section
  4.5.4.3, with ``rmax`` = 2, ``s`` = 1 and ``r`` = 0, and the rule of section
  4.2.7.5, *Rate matching pattern determination*). Each stream ``y`` has its own ``e``, which starts at
  ``e_ini``, and for ``k`` = 0 to ``nt - 1`` in turn ``e = e - e_minus``. The
  channel bits that carry one coded bit are its copies.
* Bit collection (*HARQ bit collection*, one row for BPSK): with ``Nt,sys`` =
  ``nt`` when puncturing and ``Nch / 3`` when repeating, channel bits 0 to
  ``Nt,sys - 1`` are the systematic copies in order. From channel bit
  ``Nt,sys`` on, the parity copies alternate, starting with parity 2. The
  ``i``-th parity 2 copy is channel bit ``Nt,sys + 2i`` and the ``i``-th
  parity 1 copy is channel bit ``Nt,sys + 2i + 1``.
* Physical channel segmentation, interleaving and mapping (sections 4.8.5 to
  4.8.7): channel bit ``u_tot`` lies in physical channel ``j`` at local index
  ``u``, in the order of the code set's table. With ``U_j`` = 3,840 (SF2) or
  1,920 (SF4) and ``R_j = U_j / 30``, ``r = floor(u / 30)``, ``c = u mod 30``,
  and the channel's time index is ``t = PINV[c] R_j + r``.
  ``P`` = <0, 20, 10, 5, 15, 25, 3, 13, 23, 8, 18, 28, 1, 11, 21, 6, 16, 26, 4,
  14, 24, 19, 9, 29, 12, 2, 7, 22, 27, 17> is the column permutation of the
  30-column second interleaver (section 4.2.11, *2nd interleaving*) and
  ``PINV`` its inverse.

When puncturing, the systematic bits are never punctured. Parity 1 loses
``d1 = ceil(np / 2)`` bits and parity 2 loses ``d2 = floor(np / 2)``. Stream
``y`` has ``e_ini = nt``, ``e_minus = a_y d_y`` and ``e_plus = a_y nt``, with
``a1`` = 2 and ``a2`` = 1. If ``e <= 0`` after the step, ``p_y,k`` is
punctured and ``e = e + e_plus``. A punctured parity has no copy. Parity 2
sends as many bits as parity 1 or one more, so the channel bits are filled
exactly.

When repeating, every stream sends ``Nch / 3`` bits. With ``Nsys = Np1 =
Np2 = nt`` and ``Ndata = Nch``, ``Nt,sys = floor(Nsys Ndata / (Nsys + 2 Np1))``
is ``Nch / 3`` because ``Nch`` is divisible by 3, and the two parities split
the rest equally. Each stream therefore repeats ``D = Nch / 3 - nt`` bits,
with these parameters:

.. list-table::
   :header-rows: 1

   * - stream
     - ``e_plus``
     - ``e_minus``
     - ``e_ini``
   * - systematic
     - ``nt``
     - ``D``
     - ``nt - floor(nt / 4)``
   * - parity 1
     - ``2 nt``
     - ``2 D``
     - ``nt - floor(nt / 2)``
   * - parity 2
     - ``nt``
     - ``D``
     - ``nt - floor(nt / 4)``

``e_ini`` is ``((X - floor((s + 2r) e_plus / (2 rmax)) - 1) mod e_plus) + 1``
with ``X = nt``. After the step, while ``e <= 0``, the bit is sent once more
and ``e = e + e_plus``. The copies of a bit follow each other. In closed form
the repeats of a stream up to and including bit ``k - 1`` number
``R(k) = floor((k e_minus - e_ini) / e_plus) + 1`` (``R(0)`` = 0 and
``R(nt) = D``), so bit ``k`` has ``1 + R(k + 1) - R(k)`` copies.

The pass reads the channel bits in triplet order, one a cycle at most: for
each ``k`` every copy of ``s_k``, then every copy of ``p1_k``, then every copy
of ``p2_k``. Value ``n`` of the pass (``n`` = 0 to ``Nch - 1``) is the
``n``-th channel bit so read, at the position that bit collection gives it. So
the pass needs no second sweep over the HARQ store, and it takes ``Nch``
cycles whether the block is punctured or repeated.

* The new soft value is ``v = rs(sym_p(t), 1, 5)`` on an SF2 channel and
  ``v = rs(sym_p(2t) - sym_p(2t+1), 2, 5)`` on an SF4 channel, which is the SF4
  folding.
* Process ``h`` keeps its values in bank ``h / 2`` from word ``(h mod 2) 1024``,
  value ``n`` in word ``floor(n / 12)``, lane ``n mod 12`` at bits
  ``5 lane + 4`` to ``5 lane``. The stored value becomes ``sat(v + stored, 5)``
  when combining and ``v`` otherwise, and every word of the TTI is written.
* Each coded bit of triplet ``k`` leaves as ``sat(S, 5)``, where ``S`` is the
  exact sum of the stored values of its copies after the update, and a
  punctured parity leaves as 0. With one copy this is the stored value itself.

The triplet leaves on ``sb_data`` as {systematic, parity 1, parity 2}, with
``sb_first`` on the first and ``sb_last`` on the last triplet of the TTI.

HARQ read-modify-write
~~~~~~~~~~~~~~~~~~~~~~

The HARQ pipeline has four stages: address register, SRAM read, capture
register, saturating add of 12 values into the write register, and then the
write. The macros are single-port, and under back-pressure the read of the
next word can fall in the cycle of the previous word's write, also across two
passes that follow each other on one macro. The write then has priority and
the read waits a cycle. A word is never read while a write to it is still in
the pipeline, because each TTI visits each word once and a pass covers at
least 160 words, so two passes of one process never meet on one word.

Symbol ping-pong
~~~~~~~~~~~~~~~~

Each of the two symbol banks is free, filling or full. At chip 0 of a processed
TTI the front end takes a free bank, and if neither is free the TTI is not
written and is reported dropped. Its E-DPCCH is still decoded. A bank becomes
full at the end of its TTI and free once its pass has read its last symbol and
formed its last triplet, when at most five of its triplets are still to leave
on ``sb_*`` (four in the output buffer and one on the port), or right after
the decision of a DTX or dropped TTI. The end of a TTI is its hand-over, when its last
symbols and E-DPCCH values leave the combiner, 19 to 25 cycles after its
chip-7,679 event. The bank of a TTI cut short becomes free at its hand-over
instead of full, because nothing of it will be read.

The last chip of a TTI is despread only about 20 cycles before the next TTI's
chip 0, so its last symbol writes can come after the next TTI has taken a
bank. Symbol writes therefore go to the oldest filling bank. A bank is given
only when the front end saw one free, so the two sides never disagree about a
TTI that was not written. Under long ``sb_ready`` back-pressure the older TTI
finishes and the newer one is dropped.

Memories
--------

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - use
     - organisation
   * - ``u_harq_bank0`` to ``3``
     - RM_IHPSG13_1P_2048x64_c2_bm_bist
     - HARQ soft bits
     - 12 values of 5 bits a word, process ``p`` in bank ``p / 2`` at word 0
       or 1,024, 960 words each
   * - ``u_sym_bank0``, ``1``
     - RM_IHPSG13_1P_2048x64_c2_bm_bist
     - symbol ping-pong
     - 10 symbols of 6 bits a word, one position's consecutive symbols, so an
       SF4 pair shares a word, 1,536 words a TTI
   * - ``u_delay_line``
     - RM_IHPSG13_2P_256x16_c2_bm_bist
     - sample delay line
     - 8-bit I and Q, 128 positions for each antenna
   * - ``u_etfci_table``
     - RM_IHPSG13_1P_64x64_c2_bm_bist
     - E-TFCI table
     - two 32-bit entries a word, written under bit mask

The 2048-word macros give read data 9.13 ns after the clock at the slow
corner. With the 5% derate and 0.35 ns of uncertainty only about 1.4 ns of the
period remains, so every SRAM output is captured by a register in its wrapper
with no logic in front, and bank muxing comes after those registers. Inputs
come from registers too. Their hold time at the slow corner (up to 1.05 ns) is
met by the flow's hold repair. BIST inputs are tied low and ``A_DLY`` high. Each
SRAM clock is behind a clock gate that opens only on access cycles, and never
in the cycle in which the core reset asserts (see Clocks, resets and modes).
Each wrapper asserts that the reset falls only while its macro clock is
stopped.

Throughput
----------

From the last half-chip of a TTI at ``smp_*`` to its last triplet accepted on
``sb_*`` (figure ``drain_cycles``, limit 30,000):

.. list-table::
   :header-rows: 1

   * - step
     - cycles
   * - 64-chip window and finger and combiner flush
     - 1,450
   * - E-DPCCH decoding and E-TFCI lookup
     - 620
   * - one streamed pass over 11,520 channel bits, with pipeline
     - 11,620
   * - total with ``sb_ready`` held high
     - about 14,300

The pass stalls only on ``sb_ready``. It takes one channel bit a cycle, and
at most one triplet leaves a cycle. At the largest code set the 11,520 channel
bits take 11,520 cycles, and at most 11,520 triplets leave in them, so
``sb_ready`` may be low for up to about 15,000 cycles of a TTI before the
figure reaches the limit.

Power
-----

The power targets count standard-cell power at the typical corner on the
bench's activity. Activity is low even at full load, because a finger works a
few cycles per 22, so the always-running part decides the idle ratio.

The activity of each workload comes from a gate-level simulation of the
netlist, from the first TTI start marker to the end of the bench run. A
register or SRAM word without reset may hold any value at power-up, and the
workloads leave those values open. We therefore start every register and
memory word of the simulation from random values and run each workload with
two seeds:

* both seeds must meet the idle and partial limits,
* a net counts no toggle while its value is unknown, so the ratio check fails
  if any net is unknown for more than half the window,
* the seeds are fixed in the build, so a run repeats exactly.

* Three top clock gates take ``core_clk`` where its channel from the north
  pin enters the band: front end (a finger enabled, or a TTI still being
  despread), back end (reset, a TTI start, opening or end, a symbol write, a
  table request, or work in the back end, the HARQ store or a symbol-bank
  access) and the ring-to-core control (a request until its acknowledge, a
  drop pulse, or reset). Holding a symbol bank alone does not open the back
  end, so in partial its tree runs only while a TTI is passed.
* Each finger has a coarse gate below the front-end gate. It is open while
  the finger is weighted and otherwise only for the finger's reads, slot edge
  and weight update, so an unassigned finger stops. The finger's own nine
  gates sit below it. Every finger gate, and every front-end unit gate whose
  registers lie more than 600 um away, stands beside the front-end gate, so
  its branch toggles only while it is open.
* The spare cells' clock gates sit below the back-end gate, so their
  branches stop while the block waits. Of the registers that the cut state
  adds, the three in the sample input run on the sample counter's clock like
  the counter, and ``cut_decided`` on a back-end gate that opens at the
  hand-over.
* Every unit and SRAM gate, its enable register and every valid flag sit below
  these. The configuration registers' gates sit below the control gate, so they
  are off the free-running tree. Enables come from registered finger state and
  chip-event slots.
* The sample counter and the pass-through take their gates from the registered
  port valids. These gates, the gates whose enable comes from a port (leaf gates
  beside that port's registers), the reset and crossing synchronizers and the
  registered copies of ``smp_valid`` and ``cs_in_valid`` are all that the
  free-running tree reaches.
* A finger's sample input is forced to zero outside its own read cycles, so
  reads for other fingers do not toggle its adders. The delay-line reads of a
  chip end after the last slot that holds an enabled finger, and the read-valid
  pipeline has a gate of its own.
* In idle (no finger enabled, E-DCH in DTX) the sample register, the
  delay-line writes and the code generator stop, and only the TTI position
  counter, the ring node and the pass-through move.
* The pass-through carries the same traffic in all three workloads. Its data
  flops have no reset and load only with valid, and both stages stand at the
  mouth of the clock channel, so the free-running tree has no branch along the
  band for them. Its 96 wires cross the die wherever the stages stand.
* Clock trees use buffers up to the eightfold drive. The sixteenfold buffer,
  which the tree builder chose for long branches, cost about 0.13 mW of the
  idle figure for no timing need.

.. list-table:: First estimate from the typical Liberty
   :header-rows: 1

   * - part
     - mW
   * - always-running clock and flops
     - 0.1 to 0.3
   * - pass-through
     - 0.10 to 0.14
   * - sustained load
     - 1.7 to 4.9
   * - idle ratio (limit 15%)
     - 5 to 15%
   * - partial ratio (limit 40%)
     - 30 to 40%

The first routed layout, with four top gates at the pin and the finger and
configuration gates directly below them, met the idle ratio at 14.4% but gave
57.9% in partial. The front-end and back-end trees ran on every cycle of the
partial workload as they do in sustained, and twenty configuration gates hung
on the free-running tree. The structure above is the rework, and the figures
of the final layout are in the README. The share of flops behind clock gates
must be at least 85%.

Note that any saving in the sustained workload alone raises both ratios. We
therefore keep a weighted finger's gate open instead of opening it only on the
cycles that its nine gates use, which would cut the sustained figure by about
0.4 mW and the partial one by only about 0.08 mW.

Floorplan
---------

The die is a 1.5:1 rectangle at 54% starting utilization, counted as
standard-cell plus macro area over core area. With about 0.85 mm2 of cells and
3.06 mm2 of macros the core is about 3.3 mm by 2.2 mm. The outline was
computed from the frozen netlist (0.577 mm2 of cells) and is fixed in the flow
settings: core 3177.60 um by 2116.80 um (6.726 mm2), die 3197.76 um by
2139.48 um (6.842 mm2), 54.04% starting utilization.

::

            north: core_clk ring_clk resets ring_* smp_*
  +----------+        +----------+        +----------+
  | sym0 R0  |        | harq0 R0 |        | harq1 R0 |   pins face south
  +----------+        +----------+        +----------+
  cs_in_* -> stage 1 | delay line, fingers, combiner | decoder, table, back end | stage 2 -> cs_out_*
  +----------+        +----------+        +----------+
  | sym1 MX  |        | harq2 MX |        | harq3 MX |   pins face north
  +----------+        +----------+        +----------+
            south: sb_* edpcch_* scan_*

* The six large macros form two rows with their pin edges facing a central
  band that holds all logic. The band is the channel for the pass-through, so
  the 96-bit bus never crosses the macro field.
* Data flows west to east along the band. Samples come down the channel
  between sym0 and harq0, the front end fills the west, the decoder and the
  E-TFCI table sit mid-band, and the back end and the HARQ pipeline the east
  half. The south pins leave through the channel between harq2 and harq3.
* Channels between macro columns are at least 80 um, and macros lie flush with
  the core edge.
* Signals use Metal1 to Metal5. The grid is Metal1 rails, TopMetal1 vertical
  stripes (the block's supply pins) and Metal5 horizontal stripes, which also
  cross each SRAM's Metal4 supply pins. TopMetal2 stays empty for the chip.
* Static IR drop is held to 3% per rail, with feed points where the chip's
  TopMetal2 straps cross our TopMetal1 pins.
* ``core_clk`` enters from the north through the channel west of harq0, and
  the top gates and both pass-through stages sit where that channel meets the
  band. ``ring_clk`` gets its own small tree.

Test
----

The block has full scan with clock gates whose test enable is ``scan_en``.
``scan_mode`` bypasses the reset synchronizers. Flops are swapped after the
floorplan and stitched by location after the first global placement, into
eight ``core_clk`` chains on ``scan_in[7:0]``/``scan_out[7:0]`` and one
``ring_clk`` chain on bit 8. Synchronizer flops stay out of the chains, and no
chain ends on one.

Verification
------------

The specification came first, then the bit-exact reference model, the RTL and
a self-checking top-level bench written from the specification by an engineer
who did not write the RTL. The HARQ and ping-pong rules were model-checked in
Murphi (*Protocol models*). The bench's runs and the review rows they cover are
listed in *Design review*.
