signoff-03: whole sign-off after the core reset change
=====================================================

The core reset change (3e6beb5, run record rtl-02) and the bench that follows
it (ae234c5) came after the sign-off of 0421777, so every figure was measured
again. ``make signoff RECORD=--record`` ran in a clean checkout of dc8d5f0: it
built the layout from nothing, ran the sign-off command whole, and then the own
checks. With the machine shared by a second run it took about 150 minutes, most
of it the DRC deck and the mutants.

.. code-block:: text

   PASS  slack        39 of 39 items passed
   PASS  clocks       16 of 16 items passed
   PASS  crossings    8 of 8 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  bench        12 of 12 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          12 of 12 items passed
   SIGNOFF PASS nene_edch: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

   FOURSTATE PASS
   SCAN PASS
   port skew slow: PASS, worst -0.231 ns in smp_*
   port skew fast: PASS, worst -0.102 ns in smp_*
   reset timing slow: PASS   (setup 1.920 ns at u_front.u_front_gate, hold 2.151 ns)
   reset timing fast: PASS   (setup 7.554 ns, hold 0.848 ns at u_back.u_harq.u_harq_bank0)
   sustained: standard cells 3.8479 mW (clock tree 1.3114 mW), SRAM 0.3672 mW
   idle:      standard cells 0.4809 mW (clock tree 0.2312 mW), SRAM 0.0096 mW
   partial:   standard cells 1.4935 mW (clock tree 0.6778 mW), SRAM 0.0967 mW
   PASS idle / sustained 12.5% (at most 15%)
   PASS partial / sustained 38.8% (at most 40%)
   PASS gated flip-flops 99.8% (at least 85%)
   7 passed, 0 failed

The checkout had no copy of the specification's locked limits beside it, so
the lock check was not applicable in that run. A second whole run of the
sign-off command on the same layout, with the locked limits in place,
compared them and compared its figures with the ones the first run recorded:

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS nene_edch: 30 passed; not applicable: frozen, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-02 (0421777)
     - this run (dc8d5f0)
   * - setup slack, slow
     - 1.773 ns
     - 1.727 ns
   * - hold slack, fast
     - 0.084 ns
     - 0.077 ns
   * - port-register skew, sign-off and own (slow)
     - 0.145 ns, 0.262 ns
     - 0.183 ns, 0.231 ns
   * - logic cells
     - 33,893
     - 33,756
   * - cell area
     - 732,047 um2
     - 728,445 um2
   * - power, sustained, sign-off
     - 4.21 mW
     - 4.07 mW
   * - idle and partial ratios
     - 11.7%, 38.9%
     - 12.5%, 38.8%
   * - flops behind clock gates
     - 99.8% (5,855 of 5,867)
     - 99.8% (5,855 of 5,869)
   * - coverage, lines and branches
     - 98.8%, 97.7%
     - 99.3%, 98.0%
   * - mutants, all and control
     - 86.7%, 75%
     - 86.7%, 70%
   * - bench time on the RTL (sign-off's figure)
     - 34.2 s, six runs, idle machine (commit 46896b0)
     - 39.2 s, eight runs, loaded machine

The control mutant draw now passes at exactly its bar. Its new survivor holds
the delay line's macro clock enable at 1 in the new ``a_enable &
memory_enable`` term, which changes only power, so no test can catch it.
Weaknesses that stand: the rtl check rests 293 of 19,942 compare points on
random cycles, DRC did not check density, metal fill is not inserted, and IR
drop assumes a feed at every TopMetal1 pin.
