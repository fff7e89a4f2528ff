name,figure,value
nene_edch,bench_cycles,550278
nene_edch,bench_drain_cycles,13579
nene_edch,bench_stim_end_ns,6.38151e+06
nene_edch,bench_stim_start_ns,75987
nene_edch,cell_area_um2,728445
nene_edch,core_area_um2,6.72634e+06
nene_edch,die_area_um2,6.84154e+06
nene_edch,excepted_endpoints,2790
nene_edch,exceptions,7
nene_edch,hold_slack_ns,0.07696
nene_edch,max_delays_ns,10
nene_edch,period_ns,11.76
nene_edch,power_mw,4.07346
nene_edch,setup_slack_ns,1.72741
nene_edch,synth_cells,35569
nene_edch,timed_endpoints,27672
nene_edch,wire_length_um,2.90636e+06
