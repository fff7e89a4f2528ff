# Trial only: two spare inverters in series in front of one symbol write
# register, which keeps its function. The release build never applies it.
connect spare_band0_inv_0 A pin:u_back.u_symbol_buf.write_data\[10\]$_DFF_P_/D
connect spare_band0_inv_0 Y eco_trial_inverted
connect spare_band0_inv_1 A eco_trial_inverted
connect spare_band0_inv_1 Y eco_trial_restored
connect u_back.u_symbol_buf.write_data\[10\]$_DFF_P_ D eco_trial_restored
