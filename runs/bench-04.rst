bench-04: 3GPP pilots, E-DPCCH code and E-DCH bit order in the model and cases
===============================================================================

The block's own pilot words, E-DPCCH code and E-DCH rate matching and bit
collection kept it from receiving a user equipment that follows 3GPP. We moved
the reference model to the 3GPP rules, regenerated every case from it, added
one bench run, ``standard_user``, and ran the bench on the RTL of ``rtl/`` at
ea69084, which still has the old tables. The RTL is changed separately, and
these cases are its reference.

Model
-----

- The DPCCH pilot words are the 3GPP patterns for six pilots, ``1F 19 2D 09
  2B 1F 0F 0B 1D 3F 2D 3B 0B 39 39`` for slots 0 to 14. Bits 0 and 3 are 1,
  and bits 1, 2, 4 and 5 carry the frame synchronization words.
- The E-DPCCH code is the (32,10) TFCI basis, held once as a table in
  ``edch_common.py``. Information bit ``a_n`` is bit ``n`` of
  ``{etfci, rsn, happy}``, and code bits 0 to 29 are sent in symbol order.
- The decoder keeps its Hadamard transforms. It places ``ec(i)`` at position
  ``v(i)`` (columns 0 to 4 of row ``i``), takes its mask signs from columns 6
  to 9, and returns ``happy = j[0]``, ``rsn = j[2:1]`` and
  ``etfci = {m, negative, j[4:3]}``.
- Rate matching punctures each parity stream with its own ``e``: parity 1
  loses ``ceil(np/2)`` bits with ``a = 2`` and parity 2 loses ``floor(np/2)``
  with ``a = 1``.
- Bit collection sends the systematic bits first and then parity 2 and
  parity 1 alternating. One function, ``channel_positions``, gives the channel
  bit of every transmitted value in triplet order. The transmitter writes the
  channel bits through it, and the pass reads them through it, so the pass and
  the HARQ store keep triplet order.

Cases
-----

``make cases-check`` writes exactly the committed tree. Every case that
despreads a TTI changed: ``stim.hex`` of all of them (pilots, E-DPCCH and the
order of channel bits), ``sb.hex`` of the cases that deliver data and
``edpcch.hex`` of ``invalid``, whose false detection now lands on another
E-TFCI. The E-DPCCH results of the other cases are unchanged, because every
TTI still decodes as sent. ``table_resets``, ``register_resets`` and ``ring``
are byte for byte as before. With the old tables the new generator writes the
eleven former cases byte for byte as committed before, so its changes touch
only the new case.

``standard_user`` is a user as the air interface sends it. The bench starts
it from power-up as every run, with both clocks running and both resets
released, and its preamble. Over the ring it writes CONFIG and DTX_THRESHOLD at
their reset values, the five XSTATE values of the user's code, four accepted
E-TFCI entries and two fingers. Samples come every 10, 11 or 12 cycles in turn
from two paths, on antenna 0 at half-chip delay 19 and on antenna 1 at 86, with
0.5 LSB of noise and amplitudes of 10 (DPCCH), 18 (E-DPCCH) and 14 (each
E-DPDCH code) LSB. A TTI of DPCCH alone comes first, because slot 0 after the
fingers come on has no estimate and would give zero soft bits. Then four TTIs
carry data:

.. list-table::
   :header-rows: 1

   * - TTI
     - E-TFCI
     - RSN
     - happy
     - code set
     - nt
     - np
     - report
   * - 5
     - 0x44
     - 3
     - 1
     - 2xSF2+2xSF4
     - 5,759
     - 5,757
     - 0x3C4
   * - 6
     - 0
     - 0
     - 0
     - 1xSF4
     - 799
     - 477
     - 0x000
   * - 7
     - 0x2B
     - 1
     - 1
     - 2xSF4
     - 1,499
     - 657
     - 0x2AB
   * - 8
     - 0x75
     - 2
     - 0
     - 2xSF2
     - 3,001
     - 1,323
     - 0x175

The four TTIs fall on four HARQ processes, so nothing is combined. The
generator asserts that each TTI decodes as sent and that every transmitted
soft bit has the sent sign and every punctured one is 0. The model's metrics
are 2,025 to 2,031 against the threshold of 400, and the DPCCH-only TTI gives
0.

Every code set has an odd ``np`` here, so parity 1 loses one bit more than
parity 2 and the last channel bit is a parity-2 bit. The regenerated cases
already cover even ``np`` on every code set (``partial`` and ``resets`` on
1xSF4, ``harq`` and ``early_markers`` on 2xSF4, ``early_markers`` on 2xSF2,
``sustained`` on 2xSF2+2xSF4), so no other run was added.

The sign-off takes at most twelve bench runs, and the bench had twelve.
``standard_user`` takes the place of ``+case=ring +ring_period_ns=50``. The
ring case still runs at 200 ns, and ``sustained``, ``idle``, ``partial`` and
``standard_user`` run the ring at 50 ns. The 50 ns run of the ring case took
17,799 cycles.

Model self-test
---------------

``make model-check`` passes eight tests, against five before:

.. code-block:: text

   PASS test_code (0.0 s)
   PASS test_decoder (0.1 s)
   PASS test_pilots (0.0 s)
   PASS test_puncturing (17.5 s)
   PASS test_round_trip (0.1 s)
   PASS test_interleaver (0.0 s)
   PASS test_high_snr (1.7 s)
   PASS test_early_markers (4.8 s)
   8 passed, 0 failed

The whole check took 26 s, against 21 s before. ``test_puncturing`` now walks
both parity streams and the collection of all 4,164 accepted entries.
``test_high_snr`` uses odd ``np`` on 1xSF4 and 2xSF2.

Each new check was seen to fail once on a scratch copy of the model with a bad
input. None of these copies was committed.

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - result
   * - column 5, ``v(i)``, distances and weights
     - the old code written as a basis (index bits, ones, second-order masks)
     - ``columns 0..4 give positions [0, 1, 2, ..., 31]; 32-bit minimum
       distance 8; 30-bit minimum distance 7; 32-bit code weights [0, 8, 12,
       16, 20, 24, 32]``
   * - column 5
     - row 30, column 5 of the table flipped
     - ``column 5 is not all ones; 32-bit minimum distance 11; ...``
   * - 30-bit distance
     - row 3, column 8 flipped
     - ``32-bit minimum distance 11; 30-bit minimum distance 9; ...``
   * - pilot words
     - the old pilot words
     - ``slot 2: pilot word 1e has bit 0 or 3 clear``
   * - per-stream puncturing
     - the old single ``e`` over 2 nt parities
     - ``cs 0 nt 641 np 3: systematic, parity 1 and parity 2 lose [0, 1, 2]
       bits``
   * - round trip
     - the pass reading channel bits in triplet order (the old collection)
     - ``cs 0 nt 800 np 480: 952 of 2400 soft bits differ from those sent``
   * - generator's soft-bit assertion
     - the same pass, ``standard_user``
     - ``TTI 5 has 5832 soft bits without the sent sign, 0 punctured bits
       not 0``

A first version of ``standard_user`` without the DPCCH-only TTI also failed
the assertion (``TTI 5 has 3840 soft bits without the sent sign``), on the
zero soft bits of slot 0.

RTL with the old tables
-----------------------

All twelve runs ran with ``make bench`` and in the sign-off's bench check
(``--only lock,design,bench``), with the same outcome. The design check
passes with twelve runs. Every run that despreads a TTI fails at its first
E-DPCCH result carrying data, and ``idle``, ``table_resets``,
``register_resets`` and ``ring`` pass:

.. code-block:: text

   at 4253315.640 ns, core cycle 361677, ring cycle 85066: E-DPCCH result 1: expected 3c4 (dtx 0 dropped 0 happy 1 rsn 3 etfci 68), got X50 (dtx 0 dropped x happy 1 rsn 0 etfci 80)
   at 2312786.280 ns, core cycle 196666, ring cycle 46256: E-DPCCH result 0: expected 07f (dtx 0 dropped 0 happy 0 rsn 0 etfci 127), got 800 (dtx 1 dropped 0 happy 0 rsn 0 etfci 0)
   at 2260642.440 ns, core cycle 192232, ring cycle 45213: E-DPCCH result 0: expected 214 (dtx 0 dropped 0 happy 1 rsn 0 etfci 20), got 6dc (dtx 0 dropped 1 happy 1 rsn 1 etfci 92)

The lines are those of ``standard_user``, ``sustained`` and ``partial``.
``harq``, ``invalid``, ``resets``, ``cut_reset`` and ``early_markers`` fail
the same way. In ``standard_user`` the DPCCH-only TTI still passes as DTX. The
old decoder returns E-TFCI 80, an entry that was never written, so its
``dropped`` bit is unknown in the simulator of ``make bench`` and 1 in the
sign-off's.

Because the first E-DPCCH result stops each run, two scratch runs of
``standard_user`` on the same RTL went further. With its expected files
written by the old model, the run passes (878,258 cycles), so the scenario
itself, with its reset registers and its spacing of 10 to 12 cycles, is sound
on the RTL. With the old pilots and code but the new rate matching and
collection, it fails at the first triplet:

.. code-block:: text

   at 4253597.880 ns, core cycle 361701, ring cycle 85072: triplet 0 (TTI 0 of the delivered ones, triplet 0 in it): expected first 1 last 0 sys 7 p1 -6 p2 -6 (01f5a), got first 1 last 0 sys 7 p1 7 p2 -6 (01cfa)

Bench time
----------

The runs can't pass on this RTL, so their full length was taken from a
scratch copy of the project whose cases the old model wrote. All twelve runs
passed there in the sign-off's bench check. Its cases have the same stimulus
length and layout as the committed ones. The wall times are the runs' own, four
at a time on a shared machine.

.. list-table::
   :header-rows: 1

   * - run
     - cycles
     - stimulus end (ms)
     - wall (s)
   * - ``sustained``
     - 720,313
     - 8.38
     - 11.6
   * - ``idle``
     - 107,735
     - 1.24
     - 1.9
   * - ``partial``
     - 370,183
     - 4.33
     - 5.8
   * - ``harq``
     - 964,534
     - 11.32
     - 13.2
   * - ``invalid``
     - 490,034
     - 5.74
     - 6.4
   * - ``resets``
     - 507,034
     - 5.94
     - 6.5
   * - ``table_resets``
     - 35,324
     - 0.27
     - 0.4
   * - ``register_resets``
     - 12,602
     - 0.12
     - 0.2
   * - ``cut_reset``
     - 566,799
     - 6.57
     - 10.3
   * - ``ring`` at 200 ns
     - 37,061
     - 0.34
     - 0.5
   * - ``early_markers``
     - 2,018,054
     - 23.71
     - 26.8
   * - ``standard_user``
     - 878,258
     - 10.28
     - 13.4

The bench now runs 6,707,931 cycles, against 5,847,472 before with the ring
case's 50 ns run, which the former runs here give exactly. The runs took 96 s
in all, against the 40 s that the design description sets. The former eleven
took 83 s of that, against 63 s for twelve in bench-03, so the machine was
slower than then. ``standard_user`` alone is 13% of the bench's cycles.

Not checked and weaknesses
--------------------------

- No run passes on the RTL yet. The new cases are the reference for the RTL
  change and were not run on it.
- On the old RTL each run stops at its first E-DPCCH result, so the pilot
  change alone and the new order of the HARQ store were not seen in the RTL's
  outputs. The scratch run above shows the collection through the triplets.
- ``standard_user`` combines nothing. Combining in the new pass order is
  covered by ``sustained``, ``harq``, ``cut_reset`` and ``early_markers``,
  all at even ``np``.
- The ring case no longer runs at 50 ns.
- The bench stays over 40 s. No coverage, mutant or netlist run was made.
- Release 1.1's design description in ``eco/eco1`` reads the same cases, so
  its bench fails on the frozen RTL until that is changed too.
- ``runs/runs.csv`` holds layout figures, so this run has no row there.

G5 and G7: full parity puncturing and nested code sets
------------------------------------------------------

Two more rules of the block kept out a standard user. An entry was accepted
only with ``np <= nt``, while 3GPP rate matching may puncture every parity bit
(a block of 11,484 bits on 2xSF2+2xSF4 has ``nt`` = 11,520 and ``np`` =
23,040). And an entry's positions had to lie within those of
``CODE_SET_MAX``, while 3GPP code sets are nested, so a user whose largest
set is 2xSF2 sends its smaller blocks on 1xSF4 or 2xSF4, which are not on
positions 0 and 1.

Model
~~~~~

- An entry is accepted when it is valid, ``nt >= 1``, ``np <= 2 nt``,
  ``3 nt - np = Nch`` of its code set and its code set is at most
  ``CODE_SET_MAX``. Systematic bits are still never punctured, and the split
  ``ceil(np/2)`` and ``floor(np/2)`` and both ``e`` rules are unchanged.
- The fingers and the combiner write the positions of every code set up to
  ``CODE_SET_MAX`` (``WRITTEN_POSITIONS``): position 2 at 0, positions 2 and
  3 at 1, and all four at 2 and 3. The case generator's tuning and the lookup
  latency of its aimed table reads count the same positions.
- The per-stream ``e`` rule is computed in closed form. While ``d <= nt``,
  which the acceptance rule guarantees, ``e`` stays in ``(0, a nt]`` after
  every step, so the count of punctures up to bit ``k`` is
  ``floor(((k + 1) a d - nt) / (a nt)) + 1``. The self-test compares it with
  the step-by-step rule.

With the model changed and the case generator not yet, ``make cases-check``
wrote all twelve committed cases byte for byte, since none had an entry with
``np > nt`` or ran at ``CODE_SET_MAX`` 2.

Cases
~~~~~

We added TTIs to two existing runs rather than a new run.

- ``standard_user`` ends with TTI 9, E-TFCI 0x7F, RSN 0, happy 1, on
  2xSF2+2xSF4 with ``nt`` = 11,520 and ``np`` = 23,040 (report 0x27F). Every
  parity value leaves as 0, and every systematic value has the sent sign.
- ``invalid`` runs at ``CODE_SET_MAX`` 2. Its entry outside the maximum is
  now 2xSF2+2xSF4 (5,760 and 5,760). After its three dropped TTIs it delivers
  TTI 2, E-TFCI 53 on 1xSF4 with ``nt`` = 701 and ``np`` = 183 (report
  0x235), and TTI 3, E-TFCI 54 on 2xSF4 with ``nt`` = 2,001 and ``np`` =
  2,163, odd and between ``nt`` and ``2 nt`` (report 0x0B6). Its aimed reads
  now count four positions in the lookup latency. Should the RTL's latency
  not grow with the written positions, they land 4 cycles earlier than aimed
  and stay plain reads.

``make cases-check`` passes on the committed tree. The other ten cases are
byte for byte as before. No run was added, so ``design.json`` is unchanged.

Model self-test
~~~~~~~~~~~~~~~

.. code-block:: text

   PASS test_code (0.0 s)
   PASS test_decoder (0.1 s)
   PASS test_pilots (0.0 s)
   PASS test_acceptance (0.0 s)
   PASS test_puncturing (33.9 s)
   PASS test_round_trip (0.1 s)
   PASS test_interleaver (0.0 s)
   PASS test_high_snr (1.8 s)
   PASS test_early_markers (4.4 s)
   9 passed, 0 failed

``test_acceptance`` checks ``np = 2 nt`` accepted and ``2 nt + 1`` refused on
every code set (the consistent entries ``(Nch, 2 Nch)`` and ``(Nch + 1,
2 Nch + 3)``), code sets 0, 1 and 2 accepted and 3 refused at
``CODE_SET_MAX`` 2, and the written positions. ``test_puncturing`` now walks
all 16,644 accepted entries, against 4,164, and compares the closed form
with the step-by-step ``e`` rule at both ends of every code set and on every
50th entry. ``test_round_trip`` adds 11,520/23,040 on 2xSF2+2xSF4, 2,001/2,163
on 2xSF4 and 1,919/3,837 on 1xSF4. The whole check took 44 s, against 26 s,
most of it in ``test_puncturing``.

Each check was seen to fail on a scratch copy of the model:

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - result
   * - acceptance
     - the old rule and written positions
     - ``cs 0 np = 2 nt refused; ...; cs 3 np = 2 nt refused; cs 0 refused
       at CODE_SET_MAX 2; cs 1 refused at CODE_SET_MAX 2; written positions
       ((2,), (2, 3), (0, 1), (0, 1, 2, 3))``
   * - puncturing
     - the old rule
     - ``entry cs 0 nt 961 np 963 not accepted``
   * - acceptance
     - ``np <= 3 nt``
     - ``cs 0 np = 2 nt + 1 accepted; ...; cs 3 np = 2 nt + 1 accepted``
   * - puncturing
     - the closed form divided by ``a nt + 1``
     - ``cs 0 nt 642 np 6: systematic, parity 1 and parity 2 lose [0, 3, 2]
       bits``

RTL without G5 and G7
~~~~~~~~~~~~~~~~~~~~~

We ran both changed runs on the RTL at 810e646, which has the 3GPP pilot
words and still the old E-DPCCH code, bit order and entry rule. With the
committed cases both fail at their first E-DPCCH result carrying data, as
every despreading run in the section above, before they reach a new TTI:

.. code-block:: text

   at 4259783.640 ns, core cycle 362227, ring cycle 85196: E-DPCCH result 1: expected 3c4 (dtx 0 dropped 0 happy 1 rsn 3 etfci 68), got X92 (dtx 0 dropped x happy 1 rsn 3 etfci 18)
   at 2076269.160 ns, core cycle 176554, ring cycle 44138: E-DPCCH result 0: expected 632 (dtx 0 dropped 1 happy 1 rsn 0 etfci 50), got 6b9 (dtx 0 dropped 1 happy 1 rsn 1 etfci 57)

To reach the new TTIs we wrote scratch cases from a copy of the model with
the RTL's E-DPCCH code and bit order and the new entry rule and positions.
Every earlier result and triplet then matches, and each run fails at its
first new TTI, which the old entry rule drops:

.. code-block:: text

   at 12207662.040 ns, core cycle 1038067, ring cycle 244153: E-DPCCH result 5: expected 27f (dtx 0 dropped 0 happy 1 rsn 0 etfci 127), got 67f (dtx 0 dropped 1 happy 1 rsn 0 etfci 127)
   at 7495277.160 ns, core cycle 637354, ring cycle 159338: E-DPCCH result 3: expected 235 (dtx 0 dropped 0 happy 1 rsn 0 etfci 53), got 635 (dtx 0 dropped 1 happy 1 rsn 0 etfci 53)

The first is ``np = 2 nt`` at ``CODE_SET_MAX`` 3 and the second 1xSF4 at
``CODE_SET_MAX`` 2 with ``np < nt``, so each rule fails alone. The run stops
there, so a third scratch case ran ``invalid`` at ``CODE_SET_MAX`` 1 without
the 1xSF4 TTI, where the 2xSF4 block with odd ``np > nt`` fails alone:

.. code-block:: text

   at 7495277.160 ns, core cycle 637354, ring cycle 159338: E-DPCCH result 3: expected 0b6 (dtx 0 dropped 0 happy 0 rsn 1 etfci 54), got 4b6 (dtx 0 dropped 1 happy 0 rsn 1 etfci 54)

Bench time
~~~~~~~~~~

The full length of both runs was taken on the same RTL from scratch cases of
the same copy of the model with the old entry rule, where the new TTIs are
dropped and both runs pass. The former runs were written the same way. Each
ran alone with four threads on a machine loaded by other work, so the wall
times compare with each other and not with the table above.

.. list-table::
   :header-rows: 1

   * - run
     - cycles before
     - cycles after
     - wall before (s)
     - wall after (s)
   * - ``standard_user``
     - 878,258
     - 1,045,935
     - 36.3
     - 49.0
   * - ``invalid``
     - 490,034
     - 798,234
     - 20.9
     - 34.6

The bench now runs 7,183,808 cycles, against 6,707,931, so 7% more. At the
rate of the table above that is about 103 s against 96 s.

Not checked and weaknesses
~~~~~~~~~~~~~~~~~~~~~~~~~~

- The new TTIs pass on no RTL yet. The RTL change is made separately, and
  these cases are its reference.
- On the old RTL the entry rule drops the new TTIs first, so the writing of
  positions 2 and 3 at ``CODE_SET_MAX`` 2 was not seen to fail on its own.
- No case combines a TTI with ``np > nt``, and no case delivers 2xSF2 at
  ``CODE_SET_MAX`` 2.
- The cycle counts of the scratch runs with dropped TTIs stand in for the
  committed runs, whose stimulus has the same length.
