bench-02: RSN 3 in the sustained workload, two outcomes settled, new runs and CI stages
======================================================================================

The design review's reading of the signed-off layout (row L8) found that the
sustained workload left out RSN 3, that the ring clock was never asynchronous
in a run with traffic, and that two outcomes at the ports were unspecified. We
changed the bench, the reference model and the case generator, and left the
RTL as it was (RTL of dc8d5f0).

Sustained workload
------------------

The generator now sends a fourth TTI (number 24, RSN 3) of the same packet,
which combines like the two before it. Four TTIs are the fewest that carry
RSN 0 to 3, because every processed TTI is a whole TTI.

.. list-table::
   :header-rows: 1

   * - ``sustained``
     - before
     - after
   * - TTIs, RSN
     - 3, RSN 0 to 2
     - 4, RSN 0 to 3
   * - samples
     - 48,436
     - 63,796
   * - cycles of the stimulus
     - 536,186
     - 706,221
   * - cycles of the run
     - 550,278
     - 720,313
   * - drain (``drain_cycles``)
     - 13,579
     - 13,579

The power workload's activity comes from this run, so the power figures of
run power-04 and signoff-03 were taken on the three-TTI case.

Outcomes settled
----------------

*A processed TTI cut short.* The TTI position counter restarts at a start
marker, but the chip events run on, so the new TTI's half-chips 1 to 125 give
the cut TTI chip indices 7,617 to 7,679. At 7,679 it is decided like any
processed TTI, from soft values that mix both TTIs (and, for the E-DPCCH, the
TTI before). The specification now states this. The cut TTI is reported once
and counts for its process by its report, and with DTX_THRESHOLD above 3,840
(30 x 128, the largest metric) the report is DTX. The model decides a cut TTI
only in that case and stops with an error otherwise.

*Outputs between valid pulses.* The port registers load only with a triplet or
a result, so ``sb_data``, ``sb_first``, ``sb_last`` and ``edpcch_data`` keep
their last value, and the core reset clears them at the edge at which it
clears the valid flags. The interface notes now say so and the bench checks it
on every edge.

New runs
--------

.. list-table::
   :header-rows: 1

   * - run
     - what it checks
     - cycles
     - result
   * - ``cut_reset``
     - core reset 6,000 cycles after the last chip of a 2xSF2+2xSF4 TTI, in
       its pass (triplet 2,669 of 5,760 was the last out), then a stored TTI;
       a processed TTI cut after 1,000 chips under a threshold of 8,191 is
       reported DTX, and RSN 2 two TTIs after RSN 0 combines; samples at the
       10-cycle minimum spacing, to keep the three whole TTIs short
     - 566,799
     - pass
   * - ``ring``, 50 ns
     - frames refused during a core reset, then every kind of register and
       two table entries written and read back, STATUS and RING_STATUS, with
       the ring edge moving 2.96 ns against the core edge each ring cycle
     - 17,799
     - pass
   * - reset inside the pass
     - reset moved to 13,000 cycles after the last chip, after the pass
     - ``delivered TTI 0 came out whole, so the core reset meant to end its pass missed it``
   * - ``ring``, 200 ns
     - the same at 5 MHz, with the ring edge moving 0.08 ns a ring cycle
     - 37,061
     - pass

A scratch probe (not part of the bench, which may not look inside the design)
showed where the reset of ``cut_reset`` lands. At E2 symbol bank 0 reads, and
at E3, with the macro clocks stopped, HARQ bank 0 has a write and symbol bank
0 a read pending, neither of which reaches the macro:

.. code-block:: text

   probe cycle 179417: memory_enable 1 | harq enable 0000 write 0000 | sym enable 10 write 01 | harq macro_en 0000 sym macro_en 10
   probe cycle 179418: memory_enable 0 | harq enable 1000 write 1111 | sym enable 10 write 01 | harq macro_en 0000 sym macro_en 00

The wrappers' assertions held, and the TTI after the reset came out as the
model gave it. The bench accepts any prefix of the cut TTI's triplets (the
generator flags them in ``sb.hex``) as long as the next TTI's first triplet
follows, and fails when the flagged TTI comes out whole, since the reset then
missed the pass.

The ring case is generated for the 200 ns clock. The model's ring latency
bounds are stretched by the ring period over 50 ns, and the same case runs at
50 ns.

CI stages
---------

``make ci`` now starts with ``model-check`` (the model's self-check) and
``cases-check`` (the generator writes every case into the build folder, and
``diff -r`` must find no difference from ``tests/cases``). Both passed with
``HOME`` empty. ``.ci/run`` installs Debian's NumPy when ``python3`` cannot
import it, and then runs the model with Debian's Python. The committed cases
came out the same with that Python (3.13, NumPy 2.2.4) as with the one on the
path (3.11, NumPy 2.4.6).

Every new check was seen to fail once on a bad input, with the change thrown
away afterwards:

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - failure
   * - ``model-check``
     - RSN bits taken from the wrong mask bits in the decoder
     - ``FAIL test_high_snr``, 2 passed, 2 failed
   * - ``cases-check``
     - one line added to ``idle/edpcch.hex``
     - ``Files tests/cases/idle/edpcch.hex and build/model_check/cases/idle/edpcch.hex differ``
   * - held ``sb_data``
     - soft-bit port loaded from the empty buffer
     - ``sb_data/first/last changed with sb_valid low`` in ``partial``
   * - held ``edpcch_data``
     - result register cleared when no result comes
     - ``edpcch_data changed with edpcch_valid low`` in ``partial``
   * - cut TTI count
     - model that does not count the cut TTI (RSN 2 then overwrites)
     - ``triplet 800 ... expected ... p1 -7 p2 8, got ... p1 -15 p2 15``
   * - reset in a pass
     - cut TTI's triplets not flagged
     - ``triplet 2670 ... expected first 0 ..., got first 1`` (the next TTI)
   * - ``ring``, 200 ns
     - one read value of XSTATE4 off by one
     - ``ring frame of stim word 715 ... expected ... 00043896 ..., got ... 00043897``

Bench time
----------

.. list-table::
   :header-rows: 1

   * - figure
     - before (signoff-03)
     - after
   * - runs
     - 8
     - 11
   * - sum of run cycles
     - 2,955,297 stimulus cycles
     - 3,685,861 stimulus cycles, 3,829,418 run cycles
   * - simulator, ``make bench``
     - not recorded
     - 4 min 23 s for 11 runs, each compiled anew, on a loaded machine
       (3 min 50 s before ``cut_reset`` took the minimum spacing)
   * - sign-off bench time (``--only bench``, four runs at a time)
     - 39.2 s, loaded machine
     - 57.0 s of runs, 45.3 s for the check, shared machine
   * - sign-off bench items
     - 12 of 12
     - 15 of 15

``make function`` (design, bench, coverage and mutants) passed in 15 min
50 s, with the bench at 61 s of runs on a loaded machine and ``cut_reset`` at
the nominal spacing. Coverage and the mutant draws did not move:

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 122 s
   lines     99.306 % (at least 90), 1287 of 1296 covered
   branches  98.032 % (at least 90), 548 of 559 covered
   all       86.667 % (at least 85), 26 of 30 caught (2 others proved equivalent)
   control   70 % (at least 70), 14 of 20 caught (0 others proved equivalent, 1 set aside)

Sign-off notes that the runs' 57 s are over its 40 s, which slows the
netlist simulations and the mutants. Of the runs, ``harq`` took 15.5 s,
``sustained`` 11.7 s, ``cut_reset`` 9.6 s, ``resets`` 6.3 s, ``invalid``
6.2 s and ``partial`` 5.5 s, and the two ``ring`` runs 0.3 s and 0.5 s. The
fourth TTI of ``sustained`` and the run ``cut_reset`` are about 13 s of it.
The times move by up to a fifth with the machine's load.

Not checked and weaknesses
--------------------------

* A processed TTI cut short below a threshold of 3,841 has no specified
  outcome, and the RTL may then decode its mixed soft values as a false
  detection, deliver them and store them in HARQ, where a later
  retransmission combines onto them. The first slot of the TTI after the cut
  is weighted with the estimate of the cut slot. Neither is tested.
* A TTI cut short before its chip 0 is never queued, so it is not counted.
  The model stops on it when its process holds data, and no run covers it.
* The reset of ``cut_reset`` lands at a cycle set by
  ``RESET_IN_PASS_CYCLES``, read off the simulation. The bench fails when it
  misses the pass, and within the pass a symbol read comes almost every cycle
  and a HARQ access every few, but only a probe shows that it met a HARQ
  access.
* The bench takes the cut TTI's prefix only when its first triplet came out
  before the reset.
* ``cut_reset`` needs three whole TTIs and adds about 567,000 cycles.
