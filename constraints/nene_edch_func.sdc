set core_clk_period 11.76
set ring_clk_period 50.0
set test_controls 0
source constraints/nene_edch.sdc
