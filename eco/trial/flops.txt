# Trial change on the release database, kept out of the release. Two spare
# groups move to free-running clock leaves and the core reset, and a small
# function crosses the band into one of their flops through an inverter pair.

# GROUP band8
# Clock from an ungated leaf, enable held high by the group's own tie-high
connect spare_band8_gate CLK clknet_leaf_19_core_clk
connect spare_band8_gate GATE spare_band8_reset_tie_net
connect spare_band8_flop_0 RESET_B pin:u_front.u_delay.a_address\[2\]$_DFF_PP0_/RESET_B
connect spare_band8_flop_1 RESET_B pin:u_front.u_delay.a_address\[2\]$_DFF_PP0_/RESET_B

# GROUP band9
# Enable from a logic net; the tie-high of the reset is left with no load
connect spare_band9_gate CLK clknet_leaf_22_core_clk
connect spare_band9_gate GATE pin:u_config.g_xstate\[0\].xstate\[20\]$_DFF_PP0_/Q
connect spare_band9_flop_0 RESET_B pin:u_config.g_xstate\[0\].xstate\[20\]$_DFF_PP0_/RESET_B
connect spare_band9_flop_1 RESET_B pin:u_config.g_xstate\[0\].xstate\[20\]$_DFF_PP0_/RESET_B

# FUNCTION
# result = either | !step, with either = a | b from band6 and step from band8
connect spare_band6_nor_0 A pin:u_front.u_delay.u_delay_line.b_read_data\[7\]$_DFF_P_/Q
connect spare_band6_nor_0 B pin:u_front.u_delay.u_delay_line.a_read_data\[7\]$_DFF_P_/Q
connect spare_band6_nor_0 Y eco_trial_either_n
connect spare_band8_inv_0 A pin:u_front.u_delay.step\[3\]$_DFF_PP0_/Q
connect spare_band8_inv_0 Y eco_trial_step_n
connect spare_band8_nand_0 A eco_trial_either_n_far
connect spare_band8_nand_0 B eco_trial_step
connect spare_band8_inv_1 A eco_trial_step_n
connect spare_band8_inv_1 Y eco_trial_step
connect spare_band8_nand_0 Y eco_trial_result
connect spare_band8_flop_0 D eco_trial_result

# REPEATER
# Band6 to band8 is about 1,060 um, so an inverter pair in band7 halves it
connect spare_band7_inv_0 A eco_trial_either_n
connect spare_band7_inv_0 Y eco_trial_either
connect spare_band7_inv_1 A eco_trial_either
connect spare_band7_inv_1 Y eco_trial_either_n_far
