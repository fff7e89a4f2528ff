place-05: placement through make
================================

The first run through the project's own ``make place``: synthesis keeps its
registers now (28,255 logic cells, 5,320 registers, 29,871 netlist cells),
and the flow ran with the settings of place-04 to detailed placement. The
outline grew with the netlist to a core of 3143.04 x 2094.12 um (54.03%),
and the floorplan check passed all 55 items (55.76% at placement).

===========================================  ==========
figure                                       place-05
===========================================  ==========
worst setup slack, slow corner               1.135 ns
worst read capture (harq0)                   1.481 ns
worst path between registers                 3.068 ns
worst hold slack, before the tree            -0.670 ns
global route overflow                        2
===========================================  ==========

The worst path is a recovery check from ``scan_mode`` through the core reset
synchronizer's bypass multiplexer into the reset tree:

.. code-block:: text

   4.704  scan_mode (in)                 input delay, 40% of the period
   5.966  load_slew12073/X (sg13g2_buf_8)  five buffers across the die
   6.203  _0740_/X (sg13g2_mux2_2)
   9.949  u_edpcch_dec.best_magnitude[10]/RESET_B
   1.135  slack (MET)

The flow's constraints leave ``scan_mode`` free, so the path is timed here
only. In the functional mode it is held at 0 and in shift mode at 1, and in
neither does it switch the reset. The south pin and the north reset pin
``core_rst_n`` pull the multiplexer apart, so 1.3 ns go in wire.

The worst path between registers is now in the front end
(``u_control.pilot_negative`` to a finger's ``pilot_im[19]``, 3.068 ns of
slack). The trial global route leaves two tracks of vertical overflow on
Metal2, beside the two ends of the E-TFCI table.

A first look at the grid: with every input toggling at 0.1 per cycle (23.4 mW
at the typical corner, several times the expected load) and each TopMetal1
pin as a feed, the static drop on VDD reads 13.8 mV (1.15%). This is an
estimate on placement parasitics, not the sign-off figure, which feeds the
grid where the chip's straps cross our pins; VSS was not analyzed.
