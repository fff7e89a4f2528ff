mutants-04: a DTX_THRESHOLD boundary in invalid, and the largest 2xSF2+2xSF4 entry
===================================================================================

Sign-off's mutant check on the RTL with the 3GPP decoder and pass, before
f800379 took entries with ``np`` up to 2 ``nt`` and nested code sets, failed
its "all" draw:

.. code-block:: text

   all:     80 % (at least 85), 24 of 30 caught (2 others proved equivalent)
   control: 75 % (at least 70), 15 of 20 caught (2 others proved equivalent)

Three of the eleven survivors sit in logic that the 3GPP changes brought in:
the decoder's load of the soft values, the decoder's finish and the parity-2
``e`` of de-rate-matching. We added one scenario to ``invalid`` for the first,
and found the third caught by ``standard_user`` once f800379 accepts its last
entry. Sign-off proved the decoder's finish equivalent in the run after. The
other eight survivors, those of mutants-03 under sign-off's new numbering, act
under conditions that no run meets, or change only when a clock runs.

Survivors before
----------------

.. list-table::
   :header-rows: 1
   :widths: 6 8 50 36

   * - number
     - draw
     - mutant
     - known from
   * - 0
     - all
     - delay line ``read_valid`` is never reset
     - mutants-03 (0)
   * - 11
     - all
     - bit 13 of the ``nt`` added to parity 2's ``e`` stuck at 0
     - new
   * - 13
     - all
     - ``stored_ready`` set at the HARQ pass start
     - mutants-03 (12)
   * - 19
     - all
     - HARQ bank 1 ``read_pending`` inverted
     - mutants-03 (19)
   * - 20
     - all
     - ``~fill_bank`` inverted when both symbol banks are filling at a close
     - mutants-03 (20)
   * - 28
     - all
     - bit 7 of the decoder's unnegated load of E-DPCCH soft value 8 stuck at 0
     - new
   * - 92
     - control
     - decoder ``finish`` with ``state == SCAN`` stuck at 1
     - new
   * - 97
     - control
     - ``result_etfci`` loads on every decision edge except the lookup
       request's
     - mutants-03 (98)
   * - 98
     - control
     - table ``busy`` with ``ring_state != IDLE`` stuck at 1
     - mutants-03 (99)
   * - 106
     - control
     - ``collect_count != 0`` dropped from HARQ ``busy``
     - mutants-03 (106)
   * - 111
     - control
     - ``front_busy`` ignored at the pass end
     - mutants-03 (110)

Mutant 28: the DTX_THRESHOLD boundary
-------------------------------------

The mutant forces bit 7 of the 13-bit value that the decoder loads into
Hadamard position 9 (soft value 8) to 0, in the branch where the mask leaves
the sign alone. A negative value then enters 128 lower. The winning candidate
of a TTI whose soft value 8 is negative and unmasked gains 128 in magnitude,
but its decision stays the same, so only a TTI whose metric lies just under
DTX_THRESHOLD can show it.

``invalid`` now ends with the DTX_THRESHOLD boundary of the specification
(a TTI is DTX when its largest magnitude is below DTX_THRESHOLD):

* its 2xSF4 TTI (E-TFCI 54, RSN 1) is decided under a DTX_THRESHOLD equal to
  its own metric (1,926) and is delivered as before,
* a new TTI sends E-TFCI 52 with RSN 0 and happy bit 0 under a DTX_THRESHOLD
  one above its metric (1,968), and is reported as DTX.

Each value is written after the decision of the TTI before, as
``cut_reset`` and ``early_markers`` raise the threshold, so the bench does not
keep the host rule of the interface notes (DTX_THRESHOLD changed only with
every finger off) here. E-TFCI 52 with happy bit 0 sends code bit 8 as 1, and
mask 6 (columns 7 and 8) leaves position 9 unnegated, so the TTI loads a
negative value in the mutated branch.

The case generator takes a threshold action relative to a TTI's own metric,
measured by the model's front end before the final build. Its check of the
planned outcomes fails when either side is moved by one:

.. code-block:: text

   offset 0 on the new TTI:     CaseError: invalid: TTI 4 at sample 78288 is delivered, planned dtx
   offset +1 on the 2xSF4 TTI:  CaseError: invalid: TTI 3 at sample 62928 is dtx, planned delivered

On an RTL copy with the mutant, built outside the repository without
assertions and started from random values as sign-off's mutant runs are, the
old ``invalid`` passes and the new one fails:

.. code-block:: text

   E-DPCCH result 5: expected 800 (dtx 1 dropped 0 happy 0 rsn 0 etfci 0), got 034 (dtx 0 dropped 0 happy 0 rsn 0 etfci 52)
   BENCH FAIL

The channel noise is drawn once for the whole stimulus, so the longer
stimulus also changed the noise of the earlier TTIs of ``invalid``. Their
outcomes and decoded fields are those planned, and the DTX_THRESHOLD that the
false detection is tuned to moved from 21 to 13.

Mutant 11: the largest entry
----------------------------

``standard_user`` ends with entry 0x7F of 2xSF2+2xSF4, ``nt`` = 11,520 and
``np`` = 23,040, where every parity bit is punctured. Parity 2 steps ``e`` by
11,520 and adds ``nt`` back at every triplet. Without bit 13 it adds 3,328, so
``e`` falls by 8,192 a triplet and wraps past -65,536 in its 17 bits at the
tenth triplet, whose parity 2 is then taken as sent. Before f800379 the RTL
dropped that entry, so no pass with ``nt`` of 8,192 or more ran. On an RTL
copy of f800379 with the mutant, built and started as above:

.. code-block:: text

   triplet 11067 (TTI 4 of the delivered ones, triplet 9 in it): expected first 0 last 0 sys -6 p1 0 p2 0 (06800), got first 0 last 0 sys -6 p1 0 p2 7 (06807)
   BENCH FAIL

With assertions on, the derating unit's check that ``e`` stays positive stops
the same run one cycle earlier.

Result
------

Sign-off's check on 7efaf4e (f800379 and the new ``invalid``), eight jobs,
passed both draws. Mutant 11 now fails ``standard_user`` and mutant 28 fails
``invalid``. Mutant 92 was proved equivalent in this run and replaced by one
that the bench catches:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 873 s
   all:     86.667 % (at least 85), 26 of 30 caught (2 others proved equivalent)
   control: 80 % (at least 70), 16 of 20 caught (3 others proved equivalent)

.. list-table::
   :header-rows: 1

   * - draw
     - bar
     - before f800379
     - 7efaf4e
   * - all
     - 85%
     - 80% (24 of 30)
     - 86.7% (26 of 30)
   * - control
     - 70%
     - 75% (15 of 20)
     - 80% (16 of 20)

``make cases-check`` writes exactly the committed cases, and ``make
model-check`` passes its nine tests.

Survivors left
--------------

A probe build of f800379, kept outside the repository, printed a line
whenever the condition under which each mutant below acts was met, over all
twelve runs from random start 1. None was met. The only hits were one access
of each HARQ bank at 6 ns, before the first reset, from the random start.

.. list-table::
   :header-rows: 1
   :widths: 6 30 64

   * - number
     - condition probed
     - reason
   * - 0
     - ``read_valid`` nonzero when the core reset asserts
     - ``read_valid`` holds its own clock open and loads ``in_flight``, which
       the reset clears, so it is 0 by the first edge in reset. The core
       reset lasts at least three edges.
   * - 13
     - a full collect register of a combining pass before its first read
       has been captured
     - The first add needs 12 accepted values after the start, and the read
       of word 0 is captured by the fourth edge, one later when a write of
       the pass before has priority.
   * - 19
     - any access of a HARQ bank in the cycle after a read
     - The capture register then loads at the second edge after the read,
       and the macro still holds the read word, because the next write of
       the bank needs the add of that word.
   * - 20
     - a close with both symbol banks filling
     - The front end opens a TTI only after the previous one has signalled
       done, so two banks never fill at once.
   * - 97
     - the decoder's E-TFCI other than ``result_etfci`` in CHECK or COMMIT
     - The decoder holds its E-TFCI from the end of a decode to its next
       start, which waits for the decision to be idle.
   * - 98
     - not probed
     - Changes only when the table's unit clock runs. Every register below
       it loads with its own enable or reloads its value (mutants-03).
   * - 106
     - not probed
     - Changes only when the HARQ unit clock runs, and an arriving value
       reopens it. The pass end also waits for the derating unit, which is
       active until the last value has left the HARQ.
   * - 111
     - the front busy while the HARQ and the derating unit are idle in a
       pass
     - The last triplet needs the last value, which the front hands on after
       its last read.

Bench time
----------

``invalid`` simulates 11.2 ms instead of 9.4 ms. On one binary, with both
runs side by side, it took 16.5 s instead of 13.4 s. Sign-off's bench check
gave:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 91 s
   note: the runs took 116 s in all; over 40 s makes gatesim and mutants slow

The check before f800379 gave 99 s in all. The machine carried a load of
about 13 during this run, so most of the difference is load.

The bench remains far above the advised 40 s, as before. ``partial`` was kept
as it was, because it is one of the power workloads.

Weaknesses
----------

* The "all" draw has one mutant to spare (25 of 30 would fail it). Its four
  survivors act on no port in any run, so a better test cannot raise it
  under this draw. Their reasons are arguments from the design and the
  probe, not proofs.
* The new TTI depends on the model's metric matching the decoder's to the
  unit. A change of the front end's rounding moves the metric, and the case
  must then be generated again, which ``make cases-check`` shows.
