route-02: hold on the routed wires, scan chains ending on reset flops
=====================================================================

Same netlist as route-01, with two changes to the scripts.

Hold after routing
------------------

The route stage now extracts the routed wires, times hold on them and
repairs the ends under 0.05 ns, a margin for the fast corner's minimum RC,
which the flow's extraction rules do not give. The new hold cells are
placed in the gaps before fill and routed in place:

.. code-block:: text

   [INFO RSZ-0046] Found 1 endpoints with hold violations.
       0 |  0 |   0 |  0 | +0.0% | 0.033 | 0.000 | u_back.u_symbol_buf.u_sym_bank0.u_macro/A_DIN[23]
   final | 14 | 230 |  0 | +0.0% | 0.103 | 0.000 | u_ring.u_ack_sync.q$_DFF_PP0_/D
   [INFO RSZ-0032] Inserted 230 hold buffers.

The rerouting of the 178 touched nets left 61 violations after its first
pass and none after the second, and one new antenna violation took a jumper.
The extra round costs about 4 s.

Scan chain ends
---------------

In the functional mode ``scan_out`` is the output of the last flop of its
chain. Six core_clk chains ended on flops without a reset (SRAM read
capture, ``pair_sum``, ``cmd_data``), so ``scan_out`` stayed unknown after
reset until the first load, and the ring_clk chain ended on
``ring_out_data[7]``, which is only reset at a clock edge. The stitch now
moves the last flop with a reset from a port or a reset synchronizer to the
end of each chain.

=========  ==================================================  ===============================================
chain      route-01                                            route-02
=========  ==================================================  ===============================================
0          ``u_sym_bank1.read_data[55]``, no reset             ``u_pass.row_word[5]``
1          ``u_combiner.pair_sum[29]``, no reset               ``u_pass.row[3]``
2          ``u_combiner.pair_sum[57]``, no reset               ``g_finger[0].u_finger.weight_re[5]``
4          ``u_config.cmd_data[4]``, no reset                  ``u_config.tab_req``
6          ``u_harq_bank2.read_data[58]``, no reset            ``u_harq.word_lane[2]``
7          ``u_harq_bank1.read_data[43]``, no reset            ``u_harq_bank3.read_pending``
8          ``u_ring.ring_out_data[7]``, reset at the edge      ``u_ring.scratch[31]``
=========  ==================================================  ===============================================

Chains 3 and 5 already ended on reset flops.

Sign-off on timing and layout
-----------------------------

The same checks as in route-01 passed, 13 of 13:

==============================  ============  ============
figure                          route-01      route-02
==============================  ============  ============
setup slack, sign-off           1.994 ns      1.925 ns
hold slack, sign-off            -0.019 ns     0.088 ns
cell area, sign-off             632,090 um2   635,730 um2
wire                            2,674,011 um  2,703,739 um
router violations               0             0
==============================  ============  ============

The four-state check on the routed netlist, power, IR drop, DRC, LVS and the
logic checks were not run on this layout.
