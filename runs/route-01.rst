route-01: clock tree and first routed layout
============================================

The placed design of place-05 (28,255 logic cells, eight fingers) went on
through the clock tree, global and detailed routing, fill cells and the GDS
merge. The whole flow past placement took under two minutes on four threads.

Clock tree
----------

Before the tree is built, a hook places the clock gates by their place in the
gating structure. A gate that clocks other gates is a top gate and goes to
the clock port, so that the free-running part of the tree stays short. These
were ``u_front.u_front_gate``, ``u_back.u_back_gate`` and
``u_back.u_harq.u_unit_gate``, all three under ``core_clk``. The other 154
gates went to the middle of the registers that they clock, the port
registers' gates among them. The tree builder pulled the top gates back into
the band (``u_back_gate`` ended at 1189, 1134 um), so they stay firm until
the tree is built.

The first tree, with a buffer distance of 150 um, put an inverter every 120
to 150 um and came out 39 levels deep. We then left the distance to the tree
builder:

================================  ===========  ===========  ============  ==========
figure                            150 um       150 um,      300 um        not set
                                               stock gates
================================  ===========  ===========  ============  ==========
clock buffers, core_clk           1,902        1,846        1,396         1,246
levels                            39           40           26            18
latency at slow (tree builder)    2.11-3.02    2.30-3.15    1.74-2.60     1.32-2.15
setup slack after repair (ns)     0.322        0.283        0.704         0.815
================================  ===========  ===========  ============  ==========

The tree builder's latency range takes in the SRAM clock pins and the gates.
The core_clk flops of the last tree arrive between 2.13 and 2.27 ns at the
slow corner. The ring_clk tree has 39 buffers and 25 ps of skew. Repair after
the tree, with the constraints read again, inserted 187 hold buffers and met
hold with the 0.1 ns margin.

Routing
-------

Global routing converged in eight extra iterations:

.. code-block:: text

   [INFO GRT-9010] 5 gcell edges exceed the adjusted capacity by 5 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (619.2, 1094.4) (648.0, 1123.2) um: 94% of what detailed routing can fill

Repair on the global routes kept 0.76 ns of setup slack and added 355 hold
buffers. Detailed routing left no violation from its fifth pass on, and the
antenna repair that follows it added 266 jumpers and 42 diodes. The routed
wire is 2.67 m, with nothing on TopMetal1 or TopMetal2.

Sign-off on timing and layout
-----------------------------

A sign-off run of the timing and layout checks alone (placement, macros,
grid, routing, antenna) passed 12 of 13. Hold missed at the fast corner, in
both modes:

.. code-block:: text

   fail hold/func/fast_1p32V_m40C: -0.019018 ns (at least 0),
     u_back.u_harq.write_word[16]$_DFF_P_/Q to u_back.u_harq.u_harq_bank1.u_macro/A_DIN[16];
     2 of 11354 endpoints miss, by 0.03277 ns in all

The flow's own timing of the final database read +0.01 ns on the same path.
The global routes had been repaired to 0.1 ns, and detailed routing made the
wire into the HARQ banks lighter than estimated. Sign-off then takes 0.88
times the extracted capacitance at the fast corner, which costs another
0.03 ns. The SRAM hold time there is 0.385 ns.

Fix
---

The route stage now times hold again on extracted parasitics and repairs the
ends under 0.05 ns, before fill. This was run in route-02.

============================  ==========
figure                        route-01
============================  ==========
setup slack, sign-off         1.994 ns
hold slack, sign-off          -0.019 ns
cell area, sign-off           632,090 um2
wire                          2,674,011 um
router violations             0
antenna violations            0
============================  ==========

Power, IR drop, DRC, LVS and the logic checks were not run on this layout.
