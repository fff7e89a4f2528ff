Protocol models
===============

The HARQ decision rule and the symbol ping-pong of the TTI back end are checked
by two Murphi models before and beside their RTL. The message model follows the
per-TTI exchanges between the transmitter, the front end, the back end and the
register ring. The cycle model follows the E-TFCI lookup, the HARQ
read-modify-write pipeline and the bank hand-over clock by clock. Both are
explored exhaustively by rumur at the smallest size at which requests collide:
two HARQ processes, two symbol banks, and two E-TFCI entries in the message
model.

``make model`` runs them, outside CI. The rules they check are in the
specification (*TTI back end*, *TTI cut short*) and the interface (*Where
requests meet*). Rows R2, R4 and R5 of the design review are the cases that
they were written for, and rows E1 to E5 those of the early start markers that
release 1.1 settles.

Running the models
------------------

``model/murphi/run_models.sh FOLDER`` makes each run, which is one model with
some of its constants changed. It translates the model with rumur, compiles the
checker with ``gcc -std=c11 -O2 -mcx16`` and runs it. Runs that must pass use
four threads (``MURPHI_THREADS``). Runs that must fail use one thread, because
the single-thread search is breadth first and so gives a shortest
counterexample.

A run fails when its checker reports an error that it should not, when a run
that must fail passes or fails with another error, when the checker prints no
state count, when rumur or the compiler is missing or stops, and when the
checker has no result after 300 s (``MURPHI_TIME_LIMIT``). The script then
exits with 1. We saw this once with a 5 s limit: the five longest runs were cut
off and reported as failures.

Each run leaves the checker's output (``result.txt``) and, for a
counterexample, the fired rules with the variables that each one changed
(``trace.txt``) in ``FOLDER/NAME``. ``FOLDER/summary.txt`` has one line a run.

Message model
-------------

``harq_messages.m`` has two HARQ processes whose TTIs alternate, two E-TFCI
entries that the ring can make accepted or not, and two symbol banks. Process 0
is followed in full. Its transmitter holds at most one packet with its E-TFCI
and RSN, and at each of its TTIs it sends a new packet at RSN 0, retransmits,
keeps the packet without sending it, or gives it up. The RSN counts the
packet's TTIs since its first one, sent or not, and saturates at 3, which is
what the HARQ rule assumes of the transmitter. Process 1 keeps no state,
because the rule keeps none across processes, and its TTIs take any outcome.
Every TTI can be unprocessed, and a sent TTI can be lost as DTX.

.. list-table::
   :header-rows: 1

   * - message
     - from, to
     - what the receiving state must be
   * - chip 0 of a processed TTI (``fe_tti_open``)
     - front end, symbol banks
     - a FREE bank becomes FILLING, the other bank first; with none FREE the
       TTI is not written
   * - symbol write, last symbol write
     - front end, symbol banks
     - the oldest FILLING bank is the TTI's own
   * - end of a TTI (``fe_tti_done``), also for an unprocessed TTI
     - front end, decision
     - the decision of the previous TTI is made; a written TTI's bank becomes
       FULL; an unprocessed TTI only steps its process's count
   * - E-DPCCH result: DTX, dropped or delivered
     - decision, result port and HARQ state
     - in TTI order; a delivered TTI gets a slot in the pass queue
   * - pass start and pass end (back end done)
     - back end, symbol banks
     - the bank is FULL; pass end frees it
   * - table write
     - ring, table and HARQ state
     - any time; it clears the stored flag of a process that holds its entry
   * - core reset
     - all units
     - any time; banks FREE, flags cleared, table kept

A message that the receiving state does not expect is an error. The model
checks:

.. list-table::
   :header-rows: 1

   * - property
     - how it is checked
   * - ownership
     - invariant: a bank is FILLING exactly when a front-end TTI holds it and
       FULL exactly when the decision or the pass queue holds it, never both;
       symbol writes and the end of a TTI reach the TTI's own bank
   * - data
     - a combining decision must find the process's stored data from the
       transmitter's current packet and from the same version of the E-TFCI
       entry
   * - order
     - one decision slot, fed in TTI order, may never be overrun; the pass
       queue, in decision order, may never need a third slot
   * - deadlock
     - from every state both banks can return to FREE (a liveness property),
       and rumur's own deadlock check

Cover statements make sure that the checked cases are reached: a combined
retransmission (also at RSN 3), a new packet over stored data, a TTI dropped
for want of a bank, a decision while a pass runs, an end of TTI after the next
TTI's chip 0, a table write meeting a stored process, and a core reset in a
pass. A cover that is never hit fails the run.

What we decided in this model:

- The combine decision reads ``min(last RSN + cnt', 3)`` and nothing else of
  the last RSN and the count, so the model keeps ``min(last RSN + cnt, 3)`` in
  one field. The two give the same decision in every case.
- A packet may lose at most two of its TTIs without a drop (not sent,
  unprocessed, or lost as DTX). Drops clear the stored flag, so they are not
  counted.
- Stored data is compared with the packet at the decision. This is exact
  because passes run in decision order and a decision comes before the
  transmitter's next TTI of that process.
- Times are not counted, but two facts of the timing are kept: a decision that
  can be made comes before the next TTI's end (the decoder and lookup need at
  most 650 cycles of a 170,000-cycle TTI), and a TTI's first symbol write
  comes after the previous TTI's end.
- The lookup and the decision are one step here. The cycle model splits them.

Early start markers
~~~~~~~~~~~~~~~~~~~

A switch (``RELEASE_11``) selects the rules of release 1.1 or those of release
1.0 at an early start marker. The front end follows the samples of the TTI
being sampled in three steps of its position ``p``: before half-chip 125,
where the TTI before it may still be in flight, half-chips 125 to 127, after
the chip-7,679 event and before chip 0, and from chip 0 on, where the sampled
TTI is in flight. An early marker can come in each of them, and so at every
position relative to chip 0 and chip 7,679 of the TTIs around it. It starts a
TTI of either process.

.. list-table::
   :header-rows: 1

   * - message
     - release 1.1
     - release 1.0
   * - early marker while a TTI is in flight
     - the TTI is cut
     - the TTI runs on, and its symbols and E-DPCCH mix two TTIs, so its
       decision may find DTX, an E-TFCI and RSN of any value, or a drop
   * - early marker with no TTI in flight
     - the sampled TTI is cut before its chip 0 and never counted
     - the same
   * - chip 7,679 at half-chip 125
     - ends the TTI in flight, and frees the bank of a cut TTI; with no TTI in
       flight there is no chip event
     - ends the TTI in flight; with none, the chip events despread the TTI that
       ended last a second time and end it again
   * - decision of a cut TTI
     - DTX, the count steps, no pass
     - as for any TTI

Three timing facts are kept. A whole TTI (15,360 half-chips) lasts longer than
a hand-over, a decision and a pass that ``sb_ready`` does not stall. At each
decision the environment says whether the TTI's pass will be stalled. And two
chip-7,679 events are at least 125 half-chips apart, so the hand-over and the
decision of one TTI come before the next chip-7,679 event. The model then
checks in addition:

.. list-table::
   :header-rows: 1

   * - property
     - how it is checked
   * - each TTI decided exactly once, in order
     - a TTI that reaches the decision a second time is an error; the decision
       slot is fed in TTI order as before
   * - cut state
     - the decision of a processed TTI must find it cut exactly when a marker
       came while it was in flight
   * - symbol banks at chip 0
     - a processed TTI finds a free bank unless a pass is stalled
   * - HARQ rule
     - as before: combining must find the packet's own data from the same entry

What we decided in this model:

- The bank of a cut TTI is freed at its chip-7,679 event, and the symbol writes
  of the cut TTI that come after that event are discarded. They would otherwise
  land in the bank that the next TTI may already have taken. The data would
  not suffer, because the next TTI writes those words again at its end, but the
  ownership rule of the symbol banks would not hold.
- A TTI cut before its chip 0 is not a TTI of the transmitter either, so the
  transmitter's RSN does not step for it.
- A marker that cuts a packet's TTI counts as one of the packet's lost TTIs,
  and no packet loses more than two.

Cycle model
-----------

In ``harq_pipeline.m`` every rule firing is one ``core_clk`` cycle, in which
every register is computed from the values of the previous cycle. The inputs of a
cycle are one front-end event (chip 0 of a processed or unprocessed TTI, a
symbol write, the last chip, the last symbol write, or the end of the TTI with
its decoded result), ``sb_ready``, whether a waiting pass starts, and a ring
write request. Two HARQ processes share one HARQ macro, as processes ``2k`` and
``2k + 1`` do. A TTI has two HARQ words of two values each. The single E-TFCI
entry changes its format at every write.

.. list-table::
   :header-rows: 1

   * - register or table
     - contents
   * - symbol banks
     - state of each bank, ``be_bank_free``, the bank last taken, the FILLING
       banks in TTI order
   * - lookup
     - a read cycle on the table macro, a check cycle (three-cycle lookup
       only) and a decide cycle that writes the HARQ state
   * - table and ring
     - the entry, a ring write waiting for the port
   * - HARQ state
     - stored flag and E-TFCI of each process
   * - pass
     - two waiting delivered TTIs, the running pass and its channel-bit count
   * - read-modify-write
     - address stage (the read cycle of a combined word's first value), capture
       stage (add into the write register) and write stage (the write cycle of
       a word's last value)

The RSN arithmetic is replaced by a free "RSN matches" input, since the message
model checks it. The model checks that:

- each symbol-bank access goes to a bank that the accessing side owns, and no
  bank is read and written in one cycle
- the HARQ macro is never asked to read and write in one cycle
- no HARQ word is read while its write is still in the pipeline
- the front end and the back end agree at chip 0 on whether a TTI is written
- combining never meets data of an older version of the entry
- the banks and the pipeline can always empty (a liveness property)

Its covers include a combining read, a stall inside a word, a ring write
waiting for a lookup, a symbol write while the other bank is read, a chip 0 in
the cycle after a bank is freed, and a last symbol write after the next chip 0.

What we decided in this model:

- The read-modify-write pipeline holds while the pass stalls, and a pass starts
  only when the previous pass's last word is written.
- A ring write waits while a lookup is in progress and is applied in the cycle
  after the HARQ state is updated.
- The back end gives a bank at chip 0 only when ``be_bank_free`` was 1, the
  value the front end samples.
- The main run takes the less forgiving choice wherever the specification
  leaves one open: a three-cycle lookup, and a decision that wins over a table
  clear in the same cycle.
- TTIs are shortened to a few cycles. The timing facts of the message model are
  kept as conditions on the front-end events.

Results
-------

All twenty-two runs give the expected result, in 4 minutes 54 s on a shared
machine (load about 8), with the passing runs on four threads. The message
model with early start markers has 3.6 million states and takes about a
minute, up from 289,352 states and 3 s before release 1.1. The runs of the
rules before release 1.1 leave the markers out.

.. list-table::
   :header-rows: 1

   * - run
     - constants changed
     - expected
     - states
     - seconds
   * - ``messages``
     -
     - pass
     - 3,599,392
     - 63
   * - ``messages_rule_before_review``
     - combining rule before row R2
     - mixes two packets
     - 282,446
     - 6
   * - ``messages_three_misses``
     - three lost TTIs a packet
     - mixes two packets
     - 427,591
     - 11
   * - ``messages_no_table_clear``
     - no clear on a table write
     - mixes two table entries
     - 76,540
     - 3
   * - ``messages_unprocessed_unseen``
     - unprocessed TTIs do not reach the back end
     - mixes two packets
     - 183,234
     - 4
   * - ``messages_decision_after_pass``
     - decision waits for the running pass
     - decision slot overrun
     - 19,457
     - 1
   * - ``messages_newest_fill_bank``
     - writes go to the newest FILLING bank
     - write in a bank not owned
     - 454
     - 0
   * - ``messages_release_10``
     - release 1.0 at early markers
     - a TTI decided twice
     - 39,781
     - 1
   * - ``messages_release_10_in_flight``
     - release 1.0, markers only while a TTI is in flight
     - no bank, no pass stalled
     - 308,662
     - 6
   * - ``messages_release_10_in_flight_dtx``
     - release 1.0, markers only in flight, cut TTIs DTX
     - no bank, no pass stalled
     - 50,556
     - 1
   * - ``messages_release_10_cut_data``
     - release 1.0, markers only in flight, no drop check
     - mixes two packets
     - 848,923
     - 17
   * - ``messages_one_cut_flag``
     - one flag for the cut state
     - cut state of another TTI
     - 10,348
     - 0
   * - ``messages_cut_bank_at_hand_over``
     - cut TTI's bank freed at its hand-over
     - no bank, no pass stalled
     - 46,670
     - 1
   * - ``pipeline``
     -
     - pass
     - 476,064
     - 29
   * - ``pipeline_short_lookup``
     - two-cycle lookup, clear wins
     - pass
     - 238,496
     - 17
   * - ``pipeline_write_in_lookup``
     - ring write not held
     - mixes two table entries
     - 7,270
     - 0
   * - ``pipeline_write_in_short_lookup``
     - ring write not held, two-cycle lookup
     - mixes two table entries
     - 3,985
     - 0
   * - ``pipeline_write_in_short_lookup_clear_wins``
     - ring write not held, two-cycle lookup, clear wins
     - pass
     - 219,600
     - 17
   * - ``pipeline_allocate_on_current``
     - bank given on the current bank state
     - front and back end disagree
     - 289
     - 0
   * - ``pipeline_bubbles_on_stall``
     - pipeline keeps moving in a stall
     - HARQ read and write in one cycle
     - 410,431
     - 15
   * - ``pipeline_pass_overlaps_drain``
     - pass starts before the drain
     - HARQ read and write in one cycle
     - 52,805
     - 1
   * - ``pipeline_one_word``
     - one word a TTI, no drain wait
     - word read while its write is pending
     - 47,665
     - 1

Counterexamples
---------------

Each run that must fail is a rule of the specification taken away or a gap in
it filled the wrong way. The traces below are shortened from ``trace.txt``.

**Combining rule before row R2.** Process 0 stores packet A at RSN 0. New packet
B is sent at RSN 0 in an unprocessed TTI, comes back at RSN 1 with the same
E-TFCI, and the old rule adds it onto A. This is row R2's failing case, and the
``harq`` bench case covers it.

**Unprocessed TTIs unseen by the back end.** The rule steps the count at every
TTI of a process, processed or not. When only processed TTIs reach the back
end, the case above combines again: A stored at RSN 0, B lost at RSN 0 in an
unprocessed TTI, B at RSN 1 finds the count at 1 and combines onto A. The back
end must learn of every numbered TTI and step the count of an unprocessed one
in TTI order with the decisions. The specification (*Rake finger*) does this
with a notice at every chip 0, and the model carries it on the end-of-TTI
message. Deriving the skipped TTIs from the TTI number would not do, because
the number repeats every 40 TTIs. The ``harq`` case's unprocessed-TTI step
covers it.

**Ring write inside a lookup.** The lookup reads the entry in cycle ``c``. A
ring write that arrives in ``c`` is applied in ``c + 1``, and one that arrives
in ``c + 1`` is applied at once. Either way its clear meets the decision, which
sets the stored flag from the old entry in the same cycle (two-cycle lookup) or
later (three-cycle lookup). The flag survives the rewrite, and the next TTI of
the process combines its new-format data onto old-format data::

  OPEN, WRITE, LAST_CHIP, LAST_WRITE, fe_tti_done (etfci 0, RSN not matching)
  lookup READ, CHECK, DECIDE + ring write applied  -> stored, entry changed
  next TTI of process 0: fe_tti_done (RSN matches), READ, CHECK, DECIDE
  error: combining mixes data of two table entries

The rule as first written works only for a two-cycle lookup in which the clear
wins over the decision (``pipeline_write_in_short_lookup_clear_wins``). With
the ring write held from the lookup's read until the HARQ update, every lookup
length and priority passes. The interface (*Where requests meet*) states this
hold. A bench case cannot place a ring frame on one core cycle, so we propose an
assertion in the back end that no table write is applied between a lookup's
read and its HARQ update, and a ``partial`` run whose table rewrite is sent
close to a TTI's end.

**HARQ macro asked to read and write in one cycle.** The HARQ macros are single
port, and the specification states no stall for the read-modify-write. If the
pipeline keeps moving while the pass stalls for one cycle just after a word's
last value, the next word's read and the previous word's write fall in one
cycle::

  combining pass: issue word 0 lane 1, stall one cycle, issue word 1 lane 0
  next cycle: read of word 1 and write of word 0 on one macro

The same happens when a combining pass starts one idle cycle after the previous
pass's last channel bit on the same macro (processes ``2k`` and ``2k + 1``, or
one process whose passes follow each other under back-pressure). Holding the
pipeline on every stall and starting a pass only after the previous pass's last
write removes both. Giving the write priority and letting a colliding read wait
a cycle removes them too. A bench case: ``sustained`` with random ``sb_ready``
(mode 1) so that stalls fall on word boundaries, with an assertion in the HARQ
store that no bank sees a read and a write in one cycle.

**One HARQ word a TTI.** With one word a TTI and no wait for the drain, the
second of two back-to-back passes of one process reads the word while the first
pass's write of it is still in the pipeline. The real TTI has at least 160 words
and visits each once, so a pass reads word ``w`` at least ``12 w`` cycles after
its start, long after the previous pass wrote it. Note that two passes of one
process can follow each other directly: when a pass stalls for eight TTIs and
the seven TTIs between are DTX or unprocessed, the next TTI of the process
takes the other bank and its pass waits right behind. The reason that the
specification gives, that two TTIs of one process are eight TTIs apart, holds
for the TTIs but not for their passes. An assertion in the HARQ store that the
read address never equals an address still to be written covers it.

**Decision held behind a stalled pass.** The end-of-TTI values of the E-DPCCH
stay stable for 2,000 cycles only. If the decision of TTI ``n + 1`` waits until
the pass of TTI ``n`` ends, a long ``sb_ready`` stall lets TTI ``n + 2`` end
(dropped, no bank) while ``n + 1`` still waits, and its result has nowhere to
go. The specification allows a report before the previous TTI's last triplet;
the model shows that the decision must not wait for the pass. A bench case:
``sb_ready`` low for more than two TTIs, with both results expected in order
while the first pass is stalled.

**Symbol writes after the next chip 0.** Chip 7,679 of a TTI is despread two
samples (20 cycles at the minimum spacing) before chip 0 of the next TTI, so
the last symbol writes of a TTI can follow the next TTI's ``fe_tti_open``. If
the back end routes writes to the bank given last, they land in the next TTI's
bank::

  TTI 0 takes bank 0, last chip; TTI 1 takes bank 1; TTI 0's last write
  error: symbol write lands in a bank that its TTI does not own

Writes and ``fe_tti_done`` must go to the oldest FILLING bank. The
``harq`` case runs at the 10-cycle spacing, and an assertion that every symbol
write goes to the oldest FILLING bank makes the case visible.

**be_bank_free and the bank given at chip 0.** The front end decides from the
registered ``be_bank_free`` whether a TTI is written, and the back end gives a
bank in the same edge. If a bank became FREE in the previous cycle and the back
end looks at the current state, it gives a bank to a TTI that the front end
will not write. The back end must give a bank only when ``be_bank_free`` is 1.
An assertion at ``fe_tti_open`` that a bank is given exactly when the front end
writes covers it.

**Three lost TTIs of one packet.** This is a limit of a two-bit RSN, not a fault
of the rule. A is stored at RSN 0, and new packet B loses its TTIs at RSN 0, 1
and 2. At RSN 3 B cannot be told from A's retransmission, and it combines. The
message model therefore allows two such losses a packet. A ``harq`` run with
B's first three TTIs lost would show the combination that the rule prescribes.

Early start markers
~~~~~~~~~~~~~~~~~~~

The runs on the rules of release 1.0 give the faults of design review rows E1
to E5 as counterexamples, and each became a bench case on the same TTIs. The
traces are shortened from ``trace.txt``.

**A finished TTI despread again (row E2).** Process 0's TTI ends whole and is
handed over. A marker then comes at half-chip 126 of the next TTI, when no TTI
is in flight. On release 1.0 the chip events of half-chips 1 to 125 run on with
the finished TTI's context, so it reaches chip 7,679 a second time::

  TTI of process 0 (unprocessed), whole; chip 7,679; marker at half-chip 126
  fe_tti_done, decision; chip 7,679 again, fe_tti_done, decision
  error: a TTI is decided twice

The bench case ``early_markers`` runs six scenarios of early markers one after
another, each named below. Its scenario ``early_next`` sends markers at
half-chips 126 and 127 after a delivered TTI. On release 1.0 the chips despread
again reach the finished TTI's E-DPCCH sums before the decoder reads them, so
its first decision is already wrong.

**A cut TTI keeps its bank (row E4).** With DTX_THRESHOLD above 3,840, so that
release 1.0 reports every cut TTI as DTX, the cut TTI still holds its bank
until its decision::

  TTI 0 delivered, its pass runs; TTI 1 takes the other bank at chip 0
  marker at half-chip 128 or later of TTI 1; chip 7,679 of TTI 1
  chip 0 of TTI 2, before TTI 1's decision
  error: a TTI finds no symbol bank while no pass is stalled

The scenarios ``early_pass`` (two markers 60 half-chips apart, the first at
half-chip 600) and ``early_next`` (marker at half-chip 128) cover it.

**A cut TTI decoded as data (the cut TTI delivered, row E1).** With the drop
check off, the next fault is the mixed TTI itself. A processed TTI cut after its
chip 0 is decoded from mixed E-DPCCH sums as RSN 0 and stored. The next TTI of
the process, cut the same way, is decoded as RSN 1 and combines onto it::

  error: combining mixes two packets

The scenario ``early_harq`` cuts the RSN 1 TTI of a stored packet at half-chip
8,001 under the tuned threshold, and expects RSN 2 to combine with the stored
data. ``early_tail`` cuts two whole TTIs at half-chips 1 and 125 of the next
TTI. Row E1 is the same outcome on the ECO netlist, where a marker that the
spare flops miss leaves the TTI to be decided as on release 1.0.

**One flag for the cut state (row E5).** A single flag, set by a marker while a
TTI is in flight and taken at the hand-over, passes the cut of one TTI to
another::

  TTI 0 ends (chip 7,679); chip 0 of TTI 1; marker cuts TTI 1
  fe_tti_done of TTI 0 takes the flag
  error: the cut state reaches the decision of another TTI

The specification holds the cut state in three parts, one in each record of
the model. At the minimum spacing the marker at half-chip 128 of ``early_next``
comes about 30 cycles after chip 7,679, close to the hand-over.

**The bank of a cut TTI freed at its hand-over.** The hand-over comes 19 to 25
cycles after the chip-7,679 event, by code set, and the next chip 0 as early as
20 cycles after it, at the 10-cycle minimum spacing. If the bank of a cut TTI
became free only at its hand-over, and the bank of the next chip 0 were taken
before it, the trace of row E4 would still drop TTI 2 when the previous pass
holds the other bank. The model therefore frees the bank at the chip-7,679
event. ``early_pass`` and ``early_next`` run at the minimum spacing with
2xSF2+2xSF4, which has the latest hand-over.

What the models leave out
-------------------------

- Real sizes: eight processes, 128 entries, 12 values a word and 160 to 960
  words a TTI, and the TTI's length in cycles. The pass's symbol reads take one
  cycle in the cycle model, and the output FIFO is only ``sb_ready``.
- Decoder errors other than a lost TTI: a false detection in DTX, or wrong RSN
  or E-TFCI fields, can combine onto stored data whatever the rule.
- The E-TFCI entry check is one accepted bit. Its arithmetic is in the
  reference model and the ``invalid`` case.
- The cycle model has no core reset. The message model takes a core reset as
  one step, and a ring frame refused during the reset as no write at all. A
  frame accepted just before a core reset that lasts longer than the ring's
  forwarding limit is not modelled. The specification does not yet say whether
  such a frame is executed after the reset, refused, or both.
- Ring reads of the table, the ``STATUS`` counters, and a second ring frame in
  flight.
- The message model has no symbols and no channel estimates, so the fresh
  rule after an early marker (row E3) is left to the reference model and the
  ``early_estimate`` scenario. The position of a marker is one of three steps, and
  the order of a marker, a chip 0 and a hand-over is free, which covers a
  marker in the cycle of a hand-over.
- The cycle model has no early markers. The order of a cut TTI's hand-over and
  the next chip 0 at the minimum spacing, which decides whether the next TTI
  finds the freed bank, is left to the bench scenarios at that spacing.
- A TTI cut before its chip 0 is not a TTI of the model's transmitter. A sender
  that counts it would step its RSN where the receiver does not: a new packet
  sent at RSN 0 in such a TTI would come back at RSN 1 and combine onto the
  stored packet. The specification keeps release 1.0's rule, under which such
  a TTI is never counted.
- Two E-TFCI entries in the cycle model. With two, the model ran past five
  minutes (3.5 million states, most of the time in the liveness proof), so it
  keeps one entry, and writes to another entry are left to the message model.
