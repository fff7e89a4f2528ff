bench-03: early start markers on the release 1.0 and 1.1 RTL
============================================================

Release 1.1 settles what an early start marker does (specification, TTI cut
short). We added its rules to the message model and to the reference model
(``--release 1.1``), wrote six scenarios with the generator, and added one check
to the bench in ``eco/eco1/bench.patch``. The scenarios first ran as six cases of
their own and now run in one case, ``early_markers``. It ran once on the
release 1.0 RTL (``rtl/`` of 8bcd848) with the patched bench, each scenario ran
alone there too, and then every run of release 1.1 ran on the RTL with
``eco/eco1/rtl.patch`` of 473055e applied to a copy (``make eco1-src``). All
runs used the simulator of ``make bench`` on four threads, with the plusargs of
``eco/eco1/design.json``, on a shared machine at a load of 4 to 8.

The early-marker case
---------------------

The sign-off takes at most twelve bench runs, and release 1.0 already has
eleven, so the six scenarios run one after another in the single case
``early_markers``. Release 1.0's design description, its eleven runs, its ten
cases and ``tb/`` are unchanged, and the design description of release 1.1
names twelve runs.

The case runs at the 10-cycle minimum spacing with CODE_SET_MAX 3, three paths
on three fingers and the entries 60 (2xSF4), 77 (2xSF2) and 127
(2xSF2+2xSF4). It compares every E-DPCCH result and every triplet with the
model of ``--release 1.1``, so the HARQ check of every soft bit holds. A
scenario that opens with a delivered TTI takes over the delivered TTI that
closes the scenario before it. That TTI has a start marker of its own, so its
number and data are free, and four whole TTIs, five setups and five tails of
the separate cases fall away. ``early_no_bank`` comes last, because the banks
that it holds would drop a TTI that follows soon after. A marker "at half-chip
``h``" replaces the sample that would have been half-chip ``h``.

.. list-table::
   :header-rows: 1

   * - scenario
     - markers
     - what it checks
     - rows
     - first cycle
   * - ``early_tail``
     - half-chips 1 and 125 of the TTI after a whole one carrying data
     - the whole TTI is still in flight, so it is cut and DTX, its last chips
       despread again over the new TTI's first half-chips
     - E1, E2
     - 13,890
   * - ``early_harq``
     - half-chip 8,001 of process 1's RSN 1 TTI, then a second marker 60
       half-chips later
     - packet A stored at RSN 0 on the last TTI of ``early_tail``; its RSN 1
       TTI is cut in slot 1 before the estimate is scaled, while the back end
       is idle, under the tuned DTX_THRESHOLD of 310; a TTI of process 1 cut
       before its chip 0 is not counted; the cut TTI is DTX and counts, so
       RSN 2 combines onto A, with slot 0 unweighted
     - E1, E3
     - 475,950
   * - ``early_estimate``
     - half-chip 7,247 (slot 1, pilot symbol 3) and 9,647 (slot 1, symbol 8)
     - slot 0 of the TTI after each marker carries zero weight; the threshold
       is 8,191 while the cut TTIs are decided, so that release 1.0 reports
       them as DTX too and only the weighting is tested
     - E3
     - 710,160
   * - ``early_next``
     - half-chips 126, 127 and 128 of the TTI after a delivered one
     - at 126 and 127 the last TTI is decided once and the new TTI never
       reaches chip 0; at 128 the cut TTI is DTX, frees its bank during the
       previous pass, and the next TTI is written; the latest hand-over
     - E2, E4, E5
     - 1,186,300
   * - ``early_pass``
     - half-chip 600 of a processed TTI, then a second marker 60 half-chips
       later
     - the cut TTI stays in flight across the second marker and is decided
       once, after half-chip 125 of the third TTI, which takes the freed bank
       while the previous pass holds the other; threshold 8,191 while the cut
       TTI is decided
     - E4
     - 1,650,910
   * - ``early_no_bank``
     - half-chip 3,000 of a TTI that found no bank
     - ``sb_ready`` low holds both banks, so the TTI finds none at its chip 0;
       when cut it is reported as DTX with ``dropped`` 0, and STATUS at the end
       shows the dropped-TTI count still 0
     - E1
     - 1,964,710

The first cycle is that of the scenario's first TTI of its own, in a stimulus of
200,988 samples and 2,009,880 cycles with 17 E-DPCCH results and 32,040
triplets. The generator writes a scenario alone as a case of its own name with
``--scenario NAME``, from its own setup and with a delivered TTI of its own
where it opens with one. These cases are not committed and no run uses them.
The generator's model test builds ``early_harq``, ``early_next`` and
``early_tail`` that way.

``make cases-check`` still writes exactly the committed tree, now with the
folder ``early_markers`` in place of the six separate ones, and the ten cases
of release 1.0 are byte for byte as before. ``make model-check`` passed five
tests, among them ``test_early_markers``.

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
runs took 4 minutes 54 s. The counterexamples map to the scenarios above: the decided-twice
trace to ``early_next``, the missing bank to ``early_pass`` and the marker at
half-chip 128 of ``early_next``, the stored cut TTI to ``early_harq`` and
``early_tail``, and the single flag to the marker at half-chip 128, which at the
minimum spacing comes about 30 cycles after chip 7,679, close to the hand-over.

Release 1.0 RTL
---------------

The run ``early_markers`` fails on the release 1.0 RTL in its first scenario
and stops there:

.. code-block:: text

   at 2064673.800 ns, core cycle 175568, ring cycle 43892: E-DPCCH result 0: expected 800 (dtx 1 dropped 0 happy 0 rsn 0 etfci 0), got 23c (dtx 0 dropped 0 happy 1 rsn 0 etfci 60)
   BENCH FAIL

To show the defect of every scenario, each was written alone with
``--scenario`` into a scratch folder and run once on the release 1.0 RTL, with
the plusargs ``+seed=6 +ring_ratio=4`` of the combined run. Each fails at its
first mismatch:

.. list-table::
   :header-rows: 1

   * - scenario alone
     - first mismatch
     - row
   * - ``early_tail``
     - cycle 175,568, ``edpcch_data`` of result 0: expected 0x800 (DTX), seen
       0x23C (delivered, E-TFCI 60); the whole TTI cut by the marker at
       half-chip 1 of the next TTI is delivered, as in the combined run
     - E1
   * - ``early_harq``
     - cycle 256,168, ``edpcch_data`` of result 1: expected 0x800, seen
       ``XE7`` (``dropped`` unknown, RSN 1, E-TFCI 103); the cut TTI is decoded
       from mixed sums
     - E1
   * - ``early_estimate``
     - cycle 248,052, ``sb_data`` of triplet 0: expected systematic 0, seen 9;
       slot 0 after the marker is weighted with the cut slot's unscaled pilot
       sums
     - E3
   * - ``early_next``
     - cycle 176,818, ``edpcch_data`` of result 0: expected 0x27F (delivered,
       E-TFCI 127), seen ``X54`` (``dropped`` unknown, E-TFCI 84); after the
       marker at half-chip 126 the finished TTI's last chips are despread again
       before its decoder runs
     - E2
   * - ``early_pass``
     - cycle 335,758, ``edpcch_data`` of result 2: expected 0x07F, seen 0x47F
       (dropped); the cut TTI holds its bank until its decision while the
       previous pass holds the other
     - E4
   * - ``early_no_bank``
     - cycle 359,158, ``edpcch_data`` of result 2: expected 0x800, seen 0x490
       (dropped, RSN 1, E-TFCI 16); the cut TTI is decided from mixed sums
     - E1

The same six scenarios alone pass on the patched RTL. Row E5 is a property of
the fix, so no release 1.0 run shows it. The message model's single-flag run
does, and the marker at half-chip 128 of ``early_next`` passes on release 1.1.

The bench check that the patch adds follows the position counter from the
samples that the block takes and lets each E-DPCCH result take one chip-7,679
event of a TTI in flight from the 2,000 cycles before it, the time for which
the specification holds a TTI's E-DPCCH values for its decision. We saw it fail
once, on the former separate case ``early_next`` on the release 1.0 RTL with the
result and triplet comparisons switched off in a scratch copy of the bench:

.. code-block:: text

   at 3892248.360 ns, core cycle 330974, ring cycle 77845: E-DPCCH result 2 (X5c (dtx 0 dropped x happy 0 rsn 0 etfci 92)) follows no chip 7,679 of a TTI in flight within 2000 cycles: a TTI decided twice or decided outside flight

That is the second decision of the TTI before the marker at half-chip 127. With
the comparisons on, the first mismatch above comes earlier. The ten release 1.0
cases passed on the release 1.0 RTL with the patched bench in the earlier whole
run. Neither they nor the bench patch changed, so that run was not repeated.
The model test, now on the scenarios alone, fails on a scratch copy of the
model whose marker does not cut the TTI before it
(``early_tail: TTI 0 at sample 1388 is delivered, planned dtx``).

Release 1.1 RTL
---------------

All twelve runs of ``eco/eco1/design.json`` pass on the patched RTL
(``make bench`` with that design description). The same runs pass in the
sign-off's design and bench checks:

.. code-block:: text

   signoff run signoff/nene_edch-eco1.toml --only lock,design,bench --out build/signoff/bench2-check -D build=build -j 4
   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        16 of 16 items passed, 48 s
           note: the runs took 63 s in all; over 40 s makes gatesim and mutants slow

The lock had nothing to compare in this build folder, so it was not checked.

.. list-table::
   :header-rows: 1

   * - run
     - cycles
     - sign-off (s)
   * - ``early_markers``
     - 2,018,054
     - 21.2
   * - the eleven runs of release 1.0
     - 3,829,418
     - 41.5

The sign-off times are the runs' own wall times in the logs of its bench check.
With the simulator of ``make bench``, ``early_markers`` alone took 59.4 s with
its compile, against 73.9 s for the six separate cases before, and the whole run
of twelve took 216 s.

Survivor 95 of release 1.0's control draw (``started_next`` stuck at 1 in the
sample input) was put by hand into a scratch copy of the patched RTL.
``early_markers`` catches it in its scenario ``early_next``, as the former case
did:

.. code-block:: text

   at 14060579.400 ns, core cycle 1195628, ring cycle 298907: E-DPCCH result 8: expected 27f (dtx 0 dropped 0 happy 1 rsn 0 etfci 127), got 800 (dtx 1 dropped 0 happy 0 rsn 0 etfci 0)

Bench time
----------

The new run adds 2,018,054 cycles to the 3,829,418 of release 1.0, so the bench
of release 1.1 runs 5,847,472 cycles in twelve runs, against 6,614,993 in
seventeen before. Merging the scenarios saved 767,521 cycles, 28% of the new
runs. In the sign-off the runs took 62.8 s, against the 40 s that the design
description sets, and release 1.0's eleven runs alone took 41.5 s of it, so
the aim cannot be met by the early-marker run alone. The whole TTIs carry the
time. Eleven of the case's 24 TTIs are whole, 1.69 million cycles at the
minimum spacing, and each is needed: a TTI cut at half-chip 1 or 125 of the
next one must be whole, a delivered TTI before a marker is where its decision
is checked, and one after it is where slot 0 is checked. ``early_no_bank``
needs two whole TTIs to hold both banks.

Not checked and weaknesses
--------------------------

- The combined run on release 1.0 stops at its first mismatch, in
  ``early_tail``. The other scenarios' defects were shown by the scenarios
  alone, which start from their own setup and reset, not from the state that
  the scenarios before them leave.
- In the combined case the scenarios share one channel, one CODE_SET_MAX of 3
  and one tuned DTX_THRESHOLD (310). ``early_harq``, ``early_tail``,
  ``early_estimate`` and ``early_no_bank`` ran at CODE_SET_MAX 1 or 2 as
  separate cases, so that setting is no longer covered by them.
- No mutant or coverage run of the sign-off was made here.
- Row E1 proper, a marker that the spare flops miss, needs the ECO netlist. No
  run of ``early_markers`` was made on a netlist.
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
- The times were taken on a machine shared by several runs and move with its
  load.
- A TTI cut before its chip 0 is still never counted. A sender that counts it
  would combine a new packet onto the stored one (*Protocol models*).
- ``runs/runs.csv`` holds layout figures, so this run has no row there.
