mutants-01: surviving mutants of the frozen RTL
===============================================

Sign-off's mutant check on the frozen RTL (``--only design,bench,coverage,mutants``):

.. code-block:: text

   PASS  design       14 of 14 items passed
   PASS  bench        10 of 10 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   all:     86.667 % (at least 85), 26 of 30 caught (2 others proved equivalent)
   control: 75 % (at least 70), 15 of 20 caught (1 others proved equivalent)

Each survivor was looked at for a better test. A debug copy of the RTL, kept
outside the repository, could switch each mutant on at run time and recorded
every change on every output (``sb_*``, ``edpcch_*``, ``cs_out_*``,
``ring_out_*``) in every cycle. Its records were compared with the unmutated
design on the six bench runs, on ``harq`` with four more seeds, on
``sustained`` with a random ``sb_ready``, and for mutant 0 on ``resets`` with
the core reset moved by 0 to 23 cycles. No record differed, so no test was
added. The reasons found for each are below. They are arguments from the
design and these runs, not proofs.

.. list-table::
   :header-rows: 1
   :widths: 6 34 60

   * - number
     - mutant
     - why no output changes
   * - 0
     - delay line ``read_valid`` loses its reset
     - ``read_valid`` opens the front-end gate, so the front-end clock runs
       in reset and clears it at the first edge. A finger's chip registers
       may load once in reset, and the first chips overwrite them before use.
   * - 12
     - ``stored_ready`` set at the pass start
     - The first add of a combining pass waits for 12 new values, at least 12
       cycles after the start, and the stored word is ready after 4.
   * - 19
     - HARQ bank 1 ``read_pending`` inverted
     - The capture register then loads one edge late and on idle edges. The
       macro's output holds between accesses, the word is first used at least
       8 cycles after the read, and the next access to that bank is a write.
   * - 20
     - ``fill_bank`` not swapped when both banks fill at a close
     - Both banks never fill at once. Chip 0 of a TTI (half-chip 127) always
       comes after chip 7,679 of the one before (half-chip 125), so a TTI
       opens only after the previous one closed.
   * - 95
     - ``started_next`` stuck at 1
     - Chip events for chips 7,617 to 7,679 are added before the first chip 0
       after a reset. No TTI is processed then, and chips 0 and 1 overwrite
       the registers that they touch.
   * - 97
     - decision results load without a lookup request
     - The decoder holds its outputs from the end of a decode until the next
       start, which waits for the decision to be idle, so the loaded values
       are the same.
   * - 98
     - table ``busy`` stuck at 1
     - It only keeps the back-end clock open. No gate below it was enabled
       while the back-end gate was closed, and the ungated flops are at rest
       then.
   * - 105
     - ``collect_count != 0`` dropped from HARQ ``busy``
     - It matters only if values stop arriving while a word is half
       collected. The six-entry skid buffer covers the five-cycle read
       latency, so values never stop within a pass.
   * - 109
     - ``front_busy`` ignored at the pass end
     - De-rate-matching stays active until its last triplet, by which time
       the front has issued and handed on all of its values.

Weaknesses
----------

* The "all" draw passes at exactly its bar (26 of 30). Its four survivors
  look equivalent, so no test can add margin there. Another draw, or an RTL
  change, can fail it.
* The interface notes leave ``sb_data`` while ``sb_valid`` is low, and
  ``edpcch_data`` between pulses, unspecified, so the bench does not check
  them. No survivor changes them.
