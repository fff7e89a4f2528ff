name,figure,value
nene_edch,bench_cycles,550278
nene_edch,bench_drain_cycles,13579
nene_edch,bench_stim_end_ns,6.38151e+06
nene_edch,bench_stim_start_ns,75987
nene_edch,cell_area_um2,706760
nene_edch,core_area_um2,6.70013e+06
nene_edch,die_area_um2,6.8151e+06
nene_edch,excepted_endpoints,2792
nene_edch,exceptions,7
nene_edch,hold_slack_ns,0.085767
nene_edch,max_delays_ns,10
nene_edch,period_ns,11.76
nene_edch,power_mw,4.91136
nene_edch,setup_slack_ns,1.68298
nene_edch,synth_cells,34167
nene_edch,timed_endpoints,27644
nene_edch,wire_length_um,2.84605e+06
