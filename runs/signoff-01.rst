signoff-01: whole sign-off run on a clean checkout
==================================================

The layout was built with ``make views`` from commit 7977297 in a clean
checkout, and the sign-off command ran whole on it with ``--record``, in both
modes at the slow, typical and fast corners. It took 61 minutes on four jobs,
most of it the DRC deck.

.. code-block:: text

   PASS  slack        39 of 39 items passed
   PASS  clocks       16 of 16 items passed
   PASS  rtl          7 of 7 items passed
   PASS  lvs          12 of 12 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS nene_edch: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - signoff_full2 (route-04)
     - this run
   * - setup slack, slow
     - 1.692 ns
     - 1.683 ns
   * - hold slack, fast
     - 0.085 ns
     - 0.086 ns
   * - port-register skew
     - 0.130 ns
     - 0.103 ns
   * - logic cells
     - 32,351
     - 32,447
   * - power, sustained
     - 4.75 mW
     - 4.91 mW
   * - control mutants
     - 70%
     - 75%
   * - rtl
     - fail, 17 registers
     - pass

The project's own checks on the same layout passed the port-register skew,
four-state, scan shift and gated-flop checks and failed the partial power
ratio (run power-03), so the block is not signed off.

Not run: metal fill and density, and IR drop with the chip's real feed points.
