nene-edch interface
===================

These notes give what is seen at the ports and registers of ``nene_edch``,
fully enough to verify the block from. The algorithms behind the values are in
*nene-edch specification*. All core-clock ports are sampled and driven at the
rising edge of ``core_clk``, ring ports at the rising edge of ``ring_clk``.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - meaning
   * - ``core_clk``
     - in
     - 1
     -
     - north
     - 85 MHz core clock
   * - ``ring_clk``
     - in
     - 1
     -
     - north
     - 20 MHz register ring clock, asynchronous
   * - ``core_rst_n``
     - in
     - 1
     -
     - north
     - core reset, active low, taken at a clock edge
   * - ``ring_rst_n``
     - in
     - 1
     -
     - north
     - ring reset, active low, asynchronous assert
   * - ``smp_valid``
     - in
     - 1
     - core
     - north
     - one half-chip sample
   * - ``smp_data``
     - in
     - 32
     - core
     - north
     - antenna 1 Q [31:24], I [23:16], antenna 0 Q [15:8], I [7:0]
   * - ``smp_tti_start``
     - in
     - 1
     - core
     - north
     - with ``smp_valid``, the sample is half-chip 0 of a TTI
   * - ``smp_tti_num``
     - in
     - 6
     - core
     - north
     - with ``smp_tti_start``, the TTI count modulo 40
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 8
     - ring
     - north
     - register ring input
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 8
     - ring
     - north
     - register ring output
   * - ``sb_valid``, ``sb_data``, ``sb_first``, ``sb_last``
     - out
     - 1, 15, 1, 1
     - core
     - south
     - soft-bit triplet
   * - ``sb_ready``
     - in
     - 1
     - core
     - south
     - the turbo decoder takes the triplet
   * - ``edpcch_valid``, ``edpcch_data``
     - out
     - 1, 12
     - core
     - south
     - E-DPCCH result to the ACK controller
   * - ``cs_in_valid``, ``cs_in_data``
     - in
     - 1, 96
     - core
     - west
     - downlink chip-sum bus from the previous copy
   * - ``cs_out_valid``, ``cs_out_data``
     - out
     - 1, 96
     - core
     - east
     - chip-sum bus to the next copy
   * - ``scan_en``, ``scan_mode``
     - in
     - 1, 1
     -
     - south
     - scan shift enable, scan test mode; 0 in functional use
   * - ``scan_in``, ``scan_out``
     - in, out
     - 9, 9
     - both
     - south
     - eight ``core_clk`` chains on bits 7 to 0, the ``ring_clk`` chain on bit 8

The external delays of each interface, against the mean clock arrival at the
registers, are the specification's limits: 5.3 ns for ``smp_*``, 20 ns for the
ring, 4.7 ns for ``sb_*``, 4.2 ns for ``edpcch_*``, 6.4 ns into ``cs_in_*`` and
5.9 ns out of ``cs_out_*``, and 16 ns for the scan ports in shift mode.

Antenna samples
---------------

``smp_*`` is valid-only. Two cycles with ``smp_valid`` high are at least 10
cycles apart, and nominally 11.07 cycles (7.68 Msample/s). The stream is
continuous and carries one sample per half-chip, 15,360 per TTI.

The user's uplink follows 3GPP as *nene-edch specification* cites it. Its
DPCCH must use a slot format with six pilot bits (slot format 0 of TS 25.211),
since the channel estimate correlates with that pilot pattern, and its
E-DPDCH a code set of the E-TFCI table up to ``CODE_SET_MAX``.

* A sample with ``smp_tti_start`` is half-chip 0 of a TTI whose number is
  ``smp_tti_num``. The HARQ process is that number modulo 8 and the subframe
  that number modulo 5.
* A TTI that reaches 15,360 samples without a new start marker is followed by
  one numbered one higher (modulo 40).
* A start marker on the sample after a TTI's 15,360th is on time. An earlier
  one is early: it restarts the count, and the window of the delay line is
  then not continuous for 64 chips.
* A processed TTI is in flight from its chip 0 (half-chip 127) to its chip
  7,679 (half-chip 125 of the next TTI). One that is in flight when an early
  marker comes is cut. It is reported once, in TTI order, after half-chip 125
  of the new TTI, always as DTX with ``dropped`` 0 (``edpcch_data`` = 0x800),
  whatever DTX_THRESHOLD is. It counts once for its HARQ process as a DTX TTI,
  delivers no soft bits, leaves the HARQ store and the dropped-TTI count as
  they were, and its symbol bank is free again before the next TTI needs one.
  Which TTI a marker cuts, for each position, is given in *nene-edch
  specification*, TTI cut short.
* A TTI cut before its chip 0 produces nothing and is never counted. An
  unprocessed TTI cut after its chip 0 counts once for its process.
* At the first slot boundary after an early marker, chip 0 of the TTI that
  the marker starts, every finger is fresh, so slot 0 of that TTI carries zero
  weight.
* Samples are kept only while a finger is enabled, or while a TTI is still
  being despread. A TTI is processed only when a finger is effectively enabled
  at its chip 0, which comes 127 half-chips after its start marker.

The sender keeps sending samples after the last TTI of interest. Chip 7,679 of
a TTI is despread 125 half-chips into the next TTI.

Soft bits
---------

``sb_*`` is a valid/ready interface. A triplet is transferred in a cycle with
``sb_valid`` and ``sb_ready`` high. ``sb_valid`` stays high until its triplet
is transferred. While ``sb_valid`` is high and ``sb_ready`` low, ``sb_data``,
``sb_first`` and ``sb_last`` hold. While ``sb_valid`` is low
they keep the last triplet transferred, and after a core reset they are 0 until
the next triplet.

.. list-table::
   :header-rows: 1

   * - bits of ``sb_data``
     - value
   * - 14:10
     - systematic soft bit
   * - 9:5
     - parity 1 soft bit
   * - 4:0
     - parity 2 soft bit

Each soft bit is 5-bit two's complement, positive for bit 0. A punctured
parity is 0. A bit that the user sent more than once (a repeated block) is
the exact sum of its copies' soft values, saturated once to 5 bits. ``sb_first`` marks triplet 0 and ``sb_last`` triplet ``nt - 1`` of
a TTI, where ``nt`` is the E-TFCI entry's triplet count. Triplets come in TTI
order, each TTI's after its E-DPCCH result.

E-DPCCH result
--------------

``edpcch_valid`` is high for one cycle per processed TTI, in TTI order, at
most 650 cycles after the TTI's hand-over, which comes 19 to 25 cycles after
its chip 7,679 is despread (125 half-chips into the next TTI).
Between pulses ``edpcch_data`` keeps the last result, and after a core reset it
is 0 until the next result.

.. list-table::
   :header-rows: 1

   * - bits of ``edpcch_data``
     - field
   * - 11
     - ``dtx``: no E-DPCCH was detected; all other fields are 0
   * - 10
     - ``dropped``: the TTI's soft bits will not be delivered. A dropped TTI
       reports its decoded happy bit, RSN and E-TFCI.
   * - 9
     - happy bit
   * - 8:7
     - RSN
   * - 6:0
     - E-TFCI

A TTI is dropped when its E-TFCI entry is not accepted (see *nene-edch
specification*, E-TFCI table) or when both symbol banks were busy at its chip
0. A dropped TTI clears its HARQ process, so the next TTI of that process overwrites. A TTI cut short by an early start marker is never dropped: it is
reported as DTX.

Chip-sum pass-through
---------------------

The pass-through is exactly two ``core_clk`` stages. ``cs_out_valid`` in cycle
``t + 2`` equals ``cs_in_valid`` in cycle ``t``, and when it is high
``cs_out_data`` equals ``cs_in_data`` of cycle ``t``. While ``cs_out_valid`` is
low ``cs_out_data`` holds the last data that was valid.

Register ring
-------------

The register ring daisy-chains the eight copies on ``ring_clk``. A frame is six
bytes on six consecutive cycles with ``ring_in_valid`` high.

.. list-table::
   :header-rows: 1

   * - byte
     - content
   * - 0
     - header: hops [7:5], read [4], refused [3], done [2], 0 [1:0]
   * - 1
     - register address
   * - 2 to 5
     - data bits 7:0, 15:8, 23:16, 31:24

* A gap inside a frame discards the partial frame.
* The host sends a frame only after the previous one has come back, so one
  frame at a time is in the ring.
* A node sends every frame on ``ring_out_*`` as six consecutive bytes, so
  that the frame's last byte leaves within 64 ``ring_clk`` cycles after its
  last byte came in.
* A frame with done set is forwarded unchanged. A frame with done clear and
  hops not zero is forwarded with hops decremented.
* A frame with done clear and hops zero is for this node. A write stores the
  data and a read replaces the data with the register's value. Done is set.
* Addresses 0x40 to 0x7F are the ring node's, and every other address, known
  or not, is core-side.
* A core-side address while the core is in reset is refused: refused and done
  are set, the data is returned unchanged and nothing is written.
* An unknown address ignores a write and reads as 0, and done is set.

Registers
~~~~~~~~~

Core-side registers are reset by the core reset. Ring-side registers are reset
by the ring reset and are served during a core reset.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - bits
     - reset
     - side
   * - 0x00
     - CONFIG
     - [1:0] CODE_SET_MAX, [7:4] SYM_SHIFT, [11:8] EC_SHIFT, [15:12] EST_SHIFT
     - 3, 6, 4, 8
     - core
   * - 0x01
     - DTX_THRESHOLD
     - [12:0]
     - 400
     - core
   * - 0x02 to 0x06
     - XSTATE0 to XSTATE4
     - [24:0], x state of the long code at subframe 0 to 4; the reset value
       is code 0's state at subframe 0, so the host writes all five
     - 0x1000000
     - core
   * - 0x10 + f
     - FINGER f
     - [0] enable, [1] antenna, [14:8] delay in half-chips
     - 0
     - core
   * - 0x20
     - STATUS, read only
     - [3:0] ``NUM_FINGERS``, [15:8] dropped TTIs (saturating at 255),
       [23:16] HARQ stored flags, bit ``h`` for process ``h``
     - 0
     - core
   * - 0x40
     - RING_STATUS, read only
     - [0] core in reset, [15:8] frames that this node refused (saturating at
       255)
     - 0
     - ring
   * - 0x41
     - SCRATCH
     - [31:0]
     - 0
     - ring
   * - 0x80 + e
     - ETFCI e
     - E-TFCI table entry ``e`` (0 to 127): [1:0] code set (0 = 1xSF4,
       1 = 2xSF4, 2 = 2xSF2, 3 = 2xSF2+2xSF4), [15:2] ``nt`` triplets,
       [30:16] ``np = 3 nt - Nch`` modulo 2^15, where ``Nch`` is the code
       set's 1,920, 3,840, 7,680 or 11,520 channel bits (``np`` is negative
       for a repeated block, that is when ``nt`` < ``Nch / 3``), [31] valid
     - kept
     - core

CONFIG, the XSTATE registers and DTX_THRESHOLD are read while TTIs are
despread and decided. The host changes CONFIG, XSTATE and DTX_THRESHOLD only when every finger's
enable has been clear for one TTI (15,360 samples) and 1,000 ``core_clk``
cycles, so that the last processed TTI has ended and been decided. Finger
registers may be written at any time and take effect at the next slot
boundary.

Registers of fingers at or above ``NUM_FINGERS`` read as 0 and ignore writes.
Bits not listed read as 0. The E-TFCI table is an SRAM and keeps its contents
through both resets.

Resets
------

The core reset reaches the logic only at a ``core_clk`` edge. It passes a
two-stage synchronizer and then two more flops. With ``core_rst_n`` falling
between ``core_clk`` edges E0 and E1, the SRAM clocks are stopped from E3 on
(the last SRAM access is at E2), and the logic enters reset just after E3. With
``core_rst_n`` rising between E0 and E1, the logic leaves reset just after E4.
A transfer sampled at E1 to E4 of the release is dropped, and one sampled at E5
or later is accepted. ``core_clk`` must run while ``core_rst_n`` is low, and
``core_rst_n`` must stay low for at least three ``core_clk`` edges. Until then,
at power-up, the core's registers are unknown.

The ring reset asserts asynchronously and is released through two flops on
``ring_clk``. With ``ring_rst_n`` rising between ring edges E0 and E1, the ring
node leaves reset at E2. A frame byte sampled at E1 or E2 is dropped, and one
sampled at E3 or later is accepted.

Core reset alone
~~~~~~~~~~~~~~~~

* ``sb_valid``, ``edpcch_valid`` and ``cs_out_valid`` are low from E4, the
  first ``core_clk`` edge after the logic enters reset, and stay low until the
  logic leaves reset. ``sb_data``, ``sb_first``, ``sb_last`` and
  ``edpcch_data`` are 0 from E4.
* Samples and ``cs_in_*`` transfers sampled from E3 on are dropped. A TTI in
  progress is lost, and a pass in progress ends without its remaining triplets.
* Core registers return to their reset values, and every HARQ process is
  cleared. SRAM contents survive, since no SRAM sees a clock edge while its
  input registers take the reset.
* The ring keeps forwarding. Frames for core-side addresses are refused from
  the fall of ``core_rst_n``, also while ``core_clk`` is stopped, until the core
  is out of reset, so no write is silently lost. The host sees the
  refused flag and sends the frame again. A frame whose last byte comes three
  ``ring_clk`` cycles or more after the logic leaves reset is served.
* A frame whose request to the core is waiting when the node sees the core in
  reset is refused after 7 ring cycles of that reset, unless the core answers
  first. A shorter core reset is ridden out, and the core then refuses the
  request itself.
* A frame that was already crossing into the core when the reset came is
  refused too. A write in it may have been done from about 150 ns before
  ``core_rst_n`` fell until two ``core_clk`` edges after it, so a refused
  frame is not proof that nothing was written. Sending it again is harmless.
* A frame whose acknowledge the ring node was still taking when the core
  entered reset can come back refused or not. Its write was done either way,
  and a register write is then undone by the reset.
* A request that was up before the reset is never executed after it. The core
  refuses a request that it finds up when it leaves reset, and takes a new one
  only after that request has fallen.
* The next start marker resynchronizes the TTI count.

Ring reset alone
~~~~~~~~~~~~~~~~

* ``ring_out_valid`` is low from the first ``ring_clk`` edge after
  ``ring_rst_n`` falls. A frame in the node is lost.
* The core keeps its configuration and keeps running. A register write that was
  crossing into the core when the ring reset came is either completed with its
  data whole or not done at all. The frame does not come back, so the host
  sends it again.
* After the reset the node raises no request to the core until the core's
  acknowledge of the old one has fallen.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - a TTI needs a symbol bank at its chip 0 while the back end still
       holds both
     - the new TTI is not written and is reported dropped; the older TTI
       finishes. A bank is held until its pass has read its last symbol and
       formed its last triplet, when at most five of its triplets are still
       to leave on ``sb_*``, or until the decision of a DTX or dropped TTI
   * - a ring write to an E-TFCI entry during a lookup
     - the lookup reads the old entry; the write waits until that TTI's
       decision is recorded (at most a few cycles) and then clears every HARQ
       process that holds that E-TFCI, including the one just stored
   * - a ring frame for a core-side register during a core reset
     - refused, as above
   * - a delay-line read and write on one address
     - cannot happen: chip ``n`` is read between the last write of sample
       ``2n + 127`` and the first write of sample ``2n + 128``
   * - two TTIs on one HARQ word
     - cannot happen: two TTIs of one process are eight TTIs apart and each
       TTI visits each word once
   * - a finger register written mid-slot
     - takes effect at the next slot boundary (chip ``n`` with ``n mod 2560 =
       0``); a new assignment, an antenna change or a delay step of more than
       one half-chip gives the finger zero weight for that slot
   * - the front end comes on after idle
     - a finger becomes effective at the first slot boundary that follows 128
       written samples and a TTI's chip 0
   * - an early start marker while a processed TTI is in flight
     - the TTI is cut, decided after half-chip 125 of the new TTI and reported
       as DTX with ``dropped`` 0; it steps its process's count, delivers
       nothing, writes no HARQ word and frees its symbol bank
   * - an early start marker at half-chip 126 or 127 of the TTI after a
       processed one
     - the processed TTI has had its chip 7,679 and is decided as usual; the
       new TTI is cut before its chip 0 and never counted
   * - two ring frames in the ring
     - not allowed; the host waits for each frame to return
