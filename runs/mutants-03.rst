mutants-03: today's survivors traced at the ports and the macro pins
=====================================================================

Sign-off's mutant check on the RTL and bench of 67579fc (``--only mutants``,
four jobs) drew the same mutants as in mutants-02 and left the same nine
survivors:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 798 s
   all:     86.667 % (at least 85), 26 of 30 caught (2 others proved equivalent)
   control: 75 % (at least 70), 15 of 20 caught (0 others proved equivalent, 1 set aside)

We looked for a port or macro-pin difference that a check could be written
against, and found none. No check or case was added, so the bench and its
time are unchanged.

Trace of every run
------------------

A probe build, kept outside the repository, took sign-off's own mutated
design, the bench and the SRAM models, and added three running hashes:

* every core-side output (``sb_*``, ``edpcch_*``, ``cs_out_*``, ``scan_out``)
  at every ``core_clk`` edge once the outputs are checked, and ``ring_out_*``
  at every ``ring_clk`` edge,
* every access of every SRAM macro: time of the edge, port, write, address and
  the masked write data,
* every change of a macro's input pins (enables, write, address, data and
  mask), also while the macro is idle.

All eleven runs were made with no mutant and with each survivor switched on,
from the random start that sign-off's mutant runs use (start 1). Mutant 0 was
also run from random starts 2, 3 and 4 (in ``resets``, ``register_resets`` and
``partial``), and mutant 95 from starts 2 and 4. In each of these runs every hash equals the one of the same
run with no mutant, so not one output value, macro access or idle pin change
differs. The probe does tell caught mutants apart. Mutant 1 in ``sustained``
and mutant 2 in ``invalid`` give other output hashes, and their runs fail.

Survivors
---------

.. list-table::
   :header-rows: 1
   :widths: 6 26 58 10

   * - number
     - mutant
     - what was done
     - caught
   * - 0
     - delay line ``read_valid`` is never reset
     - Traced, no difference. ``read_valid`` holds the front-end clock and its
       own pipeline clock open, and loads ``in_flight``, which is reset, so a
       core reset clears it at the first edge. No read is issued in reset.
     - no
   * - 12
     - ``stored_ready`` set at the pass start
     - Traced, no difference. Word 0 is read at the second edge after the
       start and captured at the third. The start clears the collect count,
       and the first add waits for 12 accepted values, so it comes at least
       12 cycles after the start.
     - no
   * - 19
     - HARQ bank 1 ``read_pending`` inverted
     - Traced, no difference. The capture register skips the edge after a
       read and loads on every other edge of the unit clock, so a word read
       at edge e is captured at e + 2, after it held the write-through data
       of the write before the read. The read of word k + 1 always follows
       the write of word k, and its add needs 12 new values, so the word is
       right long before it is used, and no other access to the bank comes
       between.
     - no
   * - 20
     - ``~fill_bank`` inverted when both banks are filling at a close
     - Traced, no difference. The front end opens a TTI only after the
       previous one has signalled done, so two banks never fill at once and
       the branch cannot be reached from the ports.
     - no
   * - 95
     - ``started_next`` stuck at 1
     - Traced, no difference. After a core reset it adds chip events for
       indices 7,617 to 7,679 before the first chip 0. They act only while
       the front end is on, as in ``cut_reset``, where the fingers are written
       after the core reset and before the next start marker. No finger is
       effective then, because the reset cleared the effective configuration
       and none of these indices is a slot boundary. The extra read slot makes
       no access and loads the same idle addresses (antenna 0, delay 0) that
       the idle step loads at the same edge, so even the delay line's idle
       pins agree. A trace of its pins after that start marker showed the
       same values at the same times with and without the mutant.
     - no
   * - 98
     - ``result_etfci`` loads on every decision edge except the lookup
       request's
     - Traced, no difference. The decoder holds its E-TFCI from the end of a
       decode to the next start, which waits for the decision to be idle, so
       the register takes the same value one edge after the request and holds
       it through the check and the commit.
     - no
   * - 99
     - table ``busy`` stuck at 1
     - Traced, no difference. The table's unit clock and the back-end clock
       run on every cycle. Each register below them loads only with its own
       enable or reloads the value it holds, so only clock power changes. The
       bench cannot see the clock-gate enables without a bind (see
       mutants-02).
     - no
   * - 106
     - ``collect_count != 0`` dropped from HARQ ``busy``
     - Traced, no difference. The unit clock can stop with part of a word
       collected, but only while no value arrives, and an arriving value
       reopens it. No register of the unit would change in the cycles it
       misses. A proof with ``tools/mutant_equivalence.sh`` at a budget of
       900 s (mutants-02 gave it 271 s) was again inconclusive, because the
       search for a relation between the registers used up its share at
       751 s.
     - no
   * - 110
     - ``front_busy`` ignored at the pass end
     - Traced, no difference. De-rate-matching's last triplet needs the last
       channel bit, which the pass front hands on after its last read, so the
       front is idle before the pass can end.
     - no

Scores
------

The bench is unchanged. A second run of the mutant check on the same tree,
made after the traces, repeated the draw, the survivors and the scores:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 739 s
   all:     86.667 % (at least 85), 26 of 30 caught (2 others proved equivalent)
   control: 75 % (at least 70), 15 of 20 caught (0 others proved equivalent, 1 set aside)

.. list-table::
   :header-rows: 1

   * - draw
     - bar
     - mutants-02
     - mutants-03
   * - all
     - 85%
     - 86.7% (26 of 30)
     - 86.7% (26 of 30)
   * - control
     - 70%
     - 75% (15 of 20)
     - 75% (15 of 20)

Sign-off's bench check on the same tree passed its 15 items twice, and its
figure moved with the load on the machine's 15 cores:

.. list-table::
   :header-rows: 1

   * - bench check
     - load average (1 minute)
     - runs in all
     - check
   * - before the traces
     - 2.6 to 3.2
     - 43 s
     - 35 s
   * - after the proof attempt
     - 5.9 to 6.3
     - 51 s
     - 37 s

Weaknesses
----------

* The "all" draw still passes at exactly its bar (25 of 30 would fail it),
  and the control draw has one mutant to spare. All nine survivors act the
  same as the RTL at every port and every macro access in the bench, and the
  arguments above are from the design, not proofs. Sign-off's own proofs did
  not decide them, so another draw or an RTL change can fail the check.
* Mutant 99 and mutant 106 change only when a clock runs. The power figures
  rest on those enables, and no check in the bench or in the mutant draw can
  see them.
