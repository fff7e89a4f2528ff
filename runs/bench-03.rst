bench-03: early start markers on the release 1.0 and 1.1 RTL
============================================================

Release 1.1 settles what an early start marker does (specification, TTI cut
short). We added its rules to the message model and to the reference model
(``--release 1.1``), wrote six cases with the generator, and added one check to
the bench in ``eco/eco1/bench.patch``. Each new case ran once on the release
1.0 RTL (``rtl/`` of 8bcd848) with the patched bench, and then every case ran
on the RTL with ``eco/eco1/rtl.patch`` of 473055e applied to a copy. All runs
used the simulator of ``make bench`` on four threads, with the plusargs of
``eco/eco1/design.json``, on a shared machine at a load of 8 to 17.

New cases
---------

Every case runs at the 10-cycle minimum spacing and compares every E-DPCCH
result and every triplet with the model, so the HARQ check of every soft bit
holds. A marker "at half-chip ``h``" replaces the sample that would have been
half-chip ``h``.

.. list-table::
   :header-rows: 1

   * - case
     - markers
     - what it checks
     - rows
     - stimulus cycles
   * - ``early_harq``
     - half-chip 8,001 of process 1's RSN 1 TTI, then a second marker 60
       half-chips later
     - packet A stored at RSN 0; its RSN 1 TTI is cut in slot 1 before the
       estimate is scaled, while the back end is idle, under the tuned
       DTX_THRESHOLD of 320; a TTI of process 1 cut before its chip 0 is not
       counted; the cut TTI is DTX and counts, so RSN 2 combines onto A, with
       slot 0 unweighted
     - E1, E3
     - 407,370
   * - ``early_next``
     - half-chips 126, 127 and 128 of the TTI after a delivered one
     - at 126 and 127 the last TTI is decided once and the new TTI never
       reaches chip 0; at 128 the cut TTI is DTX, frees its bank during the
       previous pass, and the next TTI is written; 2xSF2+2xSF4, the latest
       hand-over
     - E2, E4, E5
     - 638,270
   * - ``early_tail``
     - half-chips 1 and 125 of the TTI after a whole one carrying data
     - the whole TTI is still in flight, so it is cut and DTX, its last chips
       despread again over the new TTI's first half-chips
     - E1, E2
     - 482,120
   * - ``early_estimate``
     - half-chip 7,247 (slot 1, pilot symbol 3) and 9,647 (slot 1, symbol 8)
     - slot 0 of the TTI after each marker carries zero weight; the threshold
       is 8,191 while the cut TTIs are decided, so that release 1.0 reports
       them as DTX too and only the weighting is tested
     - E3
     - 495,700
   * - ``early_pass``
     - half-chip 600 of a processed TTI, then a second marker 60 half-chips
       later
     - the cut TTI stays in flight across the second marker and is decided
       once, after half-chip 125 of the third TTI, which takes the freed bank
       while the previous pass holds the other; threshold 8,191 while the cut
       TTI is decided
     - E4
     - 333,360
   * - ``early_no_bank``
     - half-chip 3,000 of a TTI that found no bank
     - ``sb_ready`` low holds both banks, so the TTI finds none at its chip 0;
       when cut it is reported as DTX with ``dropped`` 0, and STATUS at the end
       shows the dropped-TTI count still 0
     - E1
     - 364,760

``make cases-check`` still writes exactly the committed tree, now with the six
new folders, and the ten cases of release 1.0 are byte for byte as before. The
generator run takes about 10 s. ``make model-check`` passed five tests, among
them the new ``test_early_markers``.

Message model
-------------

The message model now sends early markers at every position around chip 0 and
chip 7,679 (*Protocol models*, early start markers). On release 1.1 rules it
passes, 3,599,392 states in 63 s on four threads. On release 1.0 rules it gives
a TTI decided twice (39,781 states), a TTI that finds no bank while no pass is
stalled (308,662 states, and 50,556 with every cut TTI DTX), and, with that
check off, a cut TTI stored and combined (848,923 states). One flag for the cut
state passes the cut to the wrong TTI (10,348 states), and a cut TTI's bank
freed only at its hand-over drops the next TTI (46,670 states). All twenty-two
runs took 4 minutes 54 s. The counterexamples map to the cases above: the decided-twice
trace to ``early_next``, the missing bank to ``early_pass`` and the marker at
half-chip 128 of ``early_next``, the stored cut TTI to ``early_harq`` and
``early_tail``, and the single flag to the marker at half-chip 128, which at the
minimum spacing comes about 30 cycles after chip 7,679, close to the hand-over.

Release 1.0 RTL
---------------

Every new case fails on the release 1.0 RTL, each at its first mismatch:

.. list-table::
   :header-rows: 1

   * - case
     - first mismatch
     - row
   * - ``early_harq``
     - cycle 254,664, ``edpcch_data`` of result 1: expected 0x800 (DTX), seen
       0x4E7 (dropped, RSN 1, E-TFCI 103); the cut TTI was decoded from mixed
       sums and its drop clears the stored packet that RSN 2 should combine onto
     - E1
   * - ``early_next``
     - cycle 175,818, ``edpcch_data`` of result 0: expected 0x27F (delivered,
       E-TFCI 127), seen ``X54`` (``dropped`` unknown, E-TFCI 84); after the
       marker at half-chip 126 the finished TTI's last chips are despread again
       before its decoder runs
     - E2
   * - ``early_tail``
     - cycle 174,564, ``edpcch_data`` of result 0: expected 0x800, seen 0x23C;
       the whole TTI cut by the marker at half-chip 1 of the next TTI is
       delivered
     - E1
   * - ``early_estimate``
     - cycle 246,548, ``sb_data`` of triplet 0: expected systematic 0, seen
       -14; slot 0 after the marker is weighted with the cut slot's unscaled
       pilot sums
     - E3
   * - ``early_pass``
     - cycle 334,258, ``edpcch_data`` of result 2: expected 0x07F, seen 0x47F
       (dropped); the cut TTI holds its bank until its decision while the
       previous pass holds the other
     - E4
   * - ``early_no_bank``
     - cycle 357,654, ``edpcch_data`` of result 2: expected 0x800, seen 0x402
       (dropped, E-TFCI 2); the cut TTI is decided from mixed sums
     - E1

Row E5 is a property of the fix, so no release 1.0 run shows it. The message
model's single-flag run does, and the marker at half-chip 128 of
``early_next`` passes on release 1.1.

The bench check that the patch adds follows the position counter from the
samples that the block takes and lets each E-DPCCH result take one chip-7,679
event of a TTI in flight from the 2,000 cycles before it, the time for which
the specification holds a TTI's E-DPCCH values for its decision. We saw it fail once,
on ``early_next`` on the release 1.0 RTL with the result and triplet
comparisons switched off in a scratch copy of the bench:

.. code-block:: text

   at 3892248.360 ns, core cycle 330974, ring cycle 77845: E-DPCCH result 2 (X5c (dtx 0 dropped x happy 0 rsn 0 etfci 92)) follows no chip 7,679 of a TTI in flight within 2000 cycles: a TTI decided twice or decided outside flight

That is the second decision of the TTI before the marker at half-chip 127. With
the comparisons on, the first mismatch above comes earlier. The ten release 1.0
cases pass on the release 1.0 RTL with the patched bench, and the new model
test fails on a model whose marker does not cut the TTI before it
(``early_tail: TTI 0 at sample 1288 is delivered, planned dtx``).

Release 1.1 RTL
---------------

All seventeen runs pass on the patched RTL with the final bench patch. The
same bench on the release 1.0 RTL passes the eleven runs of release 1.0 and
fails the new ones at the mismatches above. ``early_no_bank`` was written
after that whole run and ran alone on both RTL versions.

.. list-table::
   :header-rows: 1

   * - run
     - cycles
     - seconds
   * - ``early_harq``
     - 415,544
     - 8.4
   * - ``early_next``
     - 652,709
     - 19.1
   * - ``early_tail``
     - 490,294
     - 13.0
   * - ``early_estimate``
     - 506,295
     - 11.6
   * - ``early_pass``
     - 347,799
     - 8.4
   * - ``early_no_bank``
     - 372,934
     - 13.4
   * - the eleven runs of release 1.0
     - 3,829,418
     - 109.8

Survivor 95 of release 1.0's control draw (``started_next`` stuck at 1 in the
sample input) is caught by ``early_next`` on the patched RTL, at result 0
(expected 0x27F, seen 0x800). The other five cases pass with it.

Bench time
----------

The runs add 2,785,575 cycles to the 3,829,418 of release 1.0, so the bench
of release 1.1 runs 6,614,993 cycles. Its seventeen runs took 183.7 s on the
loaded machine, 73.9 s of it the new ones, each compiled anew. At the pace of
bench-02 (57 s of runs for release 1.0 in sign-off) that is about 98 s, far
over the 40 s that the design description sets. Each new case carries the
fewest whole TTIs that its checks need: a delivered TTI before a marker where
its decision is checked, and one after it where slot 0 is checked.

Not checked and weaknesses
--------------------------

- Each case on release 1.0 stops at its first mismatch, so the rest of it was
  not compared there.
- Row E1 proper, a marker that the spare flops miss, needs the ECO netlist. No
  case ran on a netlist here.
- ``early_estimate`` and ``early_pass`` raise DTX_THRESHOLD while their cut
  TTIs are decided, so DTX whatever the threshold is tested only by
  ``early_harq``, ``early_next``, ``early_tail`` and ``early_no_bank``.
- The specification frees a cut TTI's bank at its hand-over, 19 to 25 cycles
  after chip 7,679, and the next chip 0 comes 20 cycles after chip 7,679 at the
  minimum spacing. ``early_pass`` and the marker at half-chip 128 of
  ``early_next`` run at that spacing with 2xSF2+2xSF4 and pass, but the message
  model drops the next TTI when its chip 0 comes before the hand-over. The
  specification does not say which of the two comes first.
- The bench check's window of 2,000 cycles is loose against the about 620
  cycles in which the specification decides a TTI, so a second decision within
  that window of an unprocessed TTI's end would pass it. The result
  comparisons still catch any extra result.
- Coverage and mutants of the patched RTL were not run here. Neither were the
  cases on the ECO netlist.
- The times were taken on a machine shared by several runs and move with its
  load.
- A TTI cut before its chip 0 is still never counted. A sender that counts it
  would combine a new packet onto the stored one (*Protocol models*).
- ``runs/runs.csv`` holds layout figures, so this run has no row there.
