set core_clk_period 40.0
set ring_clk_period 40.0
set test_controls 1
source constraints/nene_edch.sdc
