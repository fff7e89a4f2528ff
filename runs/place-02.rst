place-02: first clean placement of the RTL
==========================================

Same netlist as place-01 (28,355 cells, 5,278 registers), with the
synchronizer fix. The flow ran to detailed placement in 43 s on four
threads, and the floorplan check passed all 55 items.

Floorplan
---------

The outline came from the netlist: 485,345 um2 of cells and 3,057,811 um2 of
macros at 54% give a core of 3137.28 x 2090.34 um (54.03%), in a die of
3157.44 x 2113.02 um. The channels between the macro columns are 392 um
wide, and the band between the rows is 837 um high.

========================================  =======  ==========  ===========
macro                                     orient   x (um)      y (um)
========================================  =======  ==========  ===========
sym0, harq0, harq1                        R0       10.08,      1474.98
                                                   1186.56,
                                                   2362.56
sym1, harq2, harq3                        MX       same        11.34
delay line                                MX       192.48      988.03
E-TFCI table                              R0       1186.56     1024.33
========================================  =======  ==========  ===========

Timing at the slow corner
-------------------------

Clocks are still ideal, with the 5% derates, 0.35 ns of setup uncertainty,
scan flops and clock gates in. The worst path is the read of harq3 into its
capture register:

.. code-block:: text

   9.460  u_harq_bank3.u_macro/A_DOUT[52] (RM_IHPSG13_1P_2048x64_c2_bm_bist)
   0.235  rebuffer7025/X (sg13g2_buf_4)        cap 0.089 pF
   9.741  data arrival time
   1.292  slack (MET)

The 89 fF on that net is about 500 um of wire: the placer had pulled some
capture registers towards the read-modify-write logic, up to 522 um from
their pins (delay line 514 um, E-TFCI table 512 um). This led to place-03.

Hold is -0.549 ns before the clock tree, on the SRAM inputs at the slow
corner (the SRAM hold time reaches 1.05 ns there); hold repair comes after
the tree.

Congestion
----------

A trial global route of the placed design with the flow's layer adjustments
left one track of overflow; the tightest area (2088, 677 um, at the mouth of
the east channel) reaches 81% of what detailed routing can fill.

Floorplan check on a bad input
------------------------------

On a copy of this run's DEF with harq2 turned to R0 and one SCD pin
disconnected, the floorplan check failed and exited with 1:

.. code-block:: text

   FAIL macro_harq_bank2: R0 at 1186.56 11.34, flush with the south core edge, pins to the band
   FAIL chain_5: 109 flops on core_clk, 0 inverting links, ends at a break
   FAIL chain_balance: core_clk chains of 643 644 644 644 643 109 644 644 flops
   FAIL chain_coverage: 535 flops outside every chain ...
   51 passed, 4 failed
