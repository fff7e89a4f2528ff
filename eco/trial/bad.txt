# Bad change for the stage's own check: a second driver on one net, a pin
# that the cell does not have and a resize, each of which must fail.
connect spare_band8_nand_0 Y eco_bad_net
connect spare_band8_flop_0 D eco_bad_net
connect spare_band8_inv_1 Y eco_bad_net
connect spare_band8_inv_0 Z eco_bad_net
resize spare_band8_nor_0 sg13g2_nor2_2
