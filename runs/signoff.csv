name,figure,value
nene_edch,bench_cycles,550278
nene_edch,bench_drain_cycles,13579
nene_edch,bench_stim_end_ns,6.38151e+06
nene_edch,bench_stim_start_ns,75987
nene_edch,cell_area_um2,732047
nene_edch,core_area_um2,6.72634e+06
nene_edch,die_area_um2,6.84154e+06
nene_edch,excepted_endpoints,2792
nene_edch,exceptions,7
nene_edch,hold_slack_ns,0.083759
nene_edch,max_delays_ns,10
nene_edch,period_ns,11.76
nene_edch,power_mw,4.21383
nene_edch,setup_slack_ns,1.7732
nene_edch,synth_cells,35734
nene_edch,timed_endpoints,27666
nene_edch,wire_length_um,2.93431e+06
