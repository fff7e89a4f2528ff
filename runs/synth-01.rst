synth-01: first synthesis and the finger count
==============================================

The first synthesis of the whole RTL ran at ``NUM_FINGERS`` = 8 with the slow
Liberty and the SRAMs' slow views, registers kept by name.

.. list-table::
   :header-rows: 1

   * - fingers
     - logic cells
     - cells in all
     - registers
     - clock estimate
   * - 8
     - 28,255
     - 29,863
     - 5,320
     - met by 0.09 ns
   * - 10
     - 32,351
     - 34,160
     - 5,867
     - met by 0.12 ns

The fingers took 14,698 logic cells at 8 (1,837 each), the E-DPCCH decoder
4,190 and the combiner 1,625. The plan sets the finger count after the first
synthesis to the value nearest 32,000 logic cells, so ``NUM_FINGERS`` went to
10, and the bench's cases were regenerated for 10 fingers.

Not checked here: the decoder (4,190 against the plan's 2,500) and the HARQ
store (1,160 against 1,000) are over their unit estimates. The total stays
near the plan because the fingers came in under theirs.
