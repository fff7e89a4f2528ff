# Existing nets of the release 1.0 layout that the logic reads, each by a pin on it
input start_n         u_front.u_sample_in._175_/Y
input chips_started   u_front.u_sample_in.chips_started$_DFF_PP0_/Q
input at_last         u_front.u_sample_in._149_/Y
input chip_zero_next  u_front.u_sample_in._246_/Y
input low_clear       u_front.u_sample_in._179_/Y
input index_last      u_front.u_control._490_/X
input started_old     u_front.u_sample_in._276_/Y
input index_zero      u_front.u_control._474_/Y
input first_pair_old  u_front.u_control._423_/Y
input fill0_n         u_back.u_symbol_buf._172_/Y
input fill1_n         u_back.u_symbol_buf._166_/X
input full0_old       u_back.u_symbol_buf._178_/Y
input full1_old       u_back.u_symbol_buf._169_/Y
input close_n         u_back._444_/Y
input decoder_dtx     u_back.u_edpcch_dec.dtx$_DFFE_PP0P_/Q

# Pins that move to the logic's outputs
output started_next     u_front.u_sample_in.chips_started$_DFF_PP0_/D | in-flight flag ends at chip 7,679
output first_pair_next  u_front.u_control.chip_slot_first_pair$_DFF_PP0_/D | fingers fresh after an early marker
output full0_next       u_back.u_symbol_buf.bank_state[0][1]$_DFF_PP0_/D u_back.u_symbol_buf._187_/A | bank 0 freed at a cut close
output full1_next       u_back.u_symbol_buf.bank_state[1][1]$_DFF_PP0_/D u_back.u_symbol_buf._188_/B | bank 1 freed at a cut close
output written_close_n  u_back.u_backend.u_decision._1873_/A2 | cut TTI recorded as not written
output dtx_next         u_back.u_backend.u_decision._1878_/B1 | cut TTI reported as DTX

# New registers. The sample counter's three take its clock as its gate does:
# the free-running core clock gated by the sample strobe. The decision's one
# keeps its group gate on the back-end clock and opens it at the hand-over.
flop u_front.u_sample_in.cut_flight$_DFFE_PP0P_ d=cut_flight_next q=cut_flight qn=cut_flight_n clock=clkbuf_leaf_3_core_clk/X enable=u_front.u_sample_in.sample_strobe$_DFF_PP0_/Q reset=tree:_0774_/X | cut of the TTI in flight
flop u_front.u_sample_in.cut_ended$_DFFE_PP0P_ d=cut_ended_next q=cut_ended qn=cut_ended_n clock=clkbuf_leaf_3_core_clk/X enable=u_front.u_sample_in.sample_strobe$_DFF_PP0_/Q reset=tree:_0774_/X | cut of the TTI whose chip 7,679 came last
flop u_front.u_sample_in.early_start$_DFFE_PP0P_ d=early_start_next q=early_start clock=clkbuf_leaf_3_core_clk/X enable=u_front.u_sample_in.sample_strobe$_DFF_PP0_/Q reset=tree:_0774_/X | TTI begun at an early marker
flop u_back.u_backend.u_decision.cut_decided$_DFF_PP0_ d=cut_decided_next q=cut_decided clock=keep gate=u_back.u_backend.u_decision.u_cut_gate.u_cell enable=rebuffer6500/X reset=tree:_0774_/X | cut of the decided TTI
