signoff-02: whole sign-off run on the frozen design
===================================================

The layout was built with ``make views`` from commit 0421777 in a clean
checkout, and the sign-off command ran whole on it with ``--record``, in both
modes at the slow, typical and fast corners. The project's own checks ran on
the same build beside it (``make fourstate-routed scan-routed port-skew power
gated-flops``). The run took 70 minutes on four jobs, most of it the DRC deck
and the rtl check.

.. code-block:: text

   PASS  slack        39 of 39 items passed
   PASS  clocks       16 of 16 items passed
   PASS  rtl          7 of 7 items passed
   PASS  lvs          12 of 12 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS nene_edch: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

   port skew slow: PASS, worst -0.262 ns in cs_in_*
   port skew fast: PASS, worst -0.112 ns in cs_in_*
   PASS idle / sustained 11.7% (at most 15%)
   PASS partial / sustained 38.9% (at most 40%)
   PASS gated flip-flops 99.8% (at least 85%)
   FOURSTATE PASS
   SCAN PASS

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-01 (7977297)
     - this run (0421777)
   * - setup slack, slow
     - 1.683 ns
     - 1.773 ns
   * - hold slack, fast
     - 0.086 ns
     - 0.084 ns
   * - port-register skew, sign-off
     - 0.103 ns
     - 0.145 ns
   * - logic cells
     - 32,447
     - 33,893
   * - cell area
     - 706,760 um2
     - 732,047 um2
   * - power, sustained, sign-off
     - 4.91 mW
     - 4.21 mW
   * - idle and partial ratios
     - 14.4%, 57.9%
     - 11.7%, 38.9%
   * - mutants, all and control
     - 90%, 75%
     - 86.7%, 75%

The design is signed off with this run. Its notes that stand as weaknesses:
the rtl check compares 291 of 5,879 register next states over random runs
instead of proving them, DRC did not check density, and IR drop assumes a
feed at every TopMetal1 pin. Metal fill and IR drop with the chip's real
feed points were not run.
