name,figure,value
nene_edch,bench_cycles,720315
nene_edch,bench_drain_cycles,13581
nene_edch,bench_stim_end_ns,8.38112e+06
nene_edch,bench_stim_start_ns,75987
nene_edch,cell_area_um2,785062
nene_edch,core_area_um2,6.72634e+06
nene_edch,die_area_um2,6.84154e+06
nene_edch,excepted_endpoints,2950
nene_edch,exceptions,7
nene_edch,hold_slack_ns,0.090058
nene_edch,max_delays_ns,10
nene_edch,period_ns,11.76
nene_edch,power_mw,4.38599
nene_edch,setup_slack_ns,1.77317
nene_edch,synth_cells,38690
nene_edch,timed_endpoints,28966
nene_edch,wire_length_um,3.11444e+06
nene_edch-density,bench_cycles,720315
nene_edch-density,bench_drain_cycles,13581
nene_edch-density,bench_stim_end_ns,8.38112e+06
nene_edch-density,bench_stim_start_ns,75987
nene_edch-density,cell_area_um2,785062
nene_edch-density,core_area_um2,6.72634e+06
nene_edch-density,die_area_um2,6.84154e+06
nene_edch-density,excepted_endpoints,2950
nene_edch-density,exceptions,7
nene_edch-density,hold_slack_ns,0.090058
nene_edch-density,max_delays_ns,10
nene_edch-density,period_ns,11.76
nene_edch-density,power_mw,4.38599
nene_edch-density,setup_slack_ns,1.77317
nene_edch-density,synth_cells,38690
nene_edch-density,timed_endpoints,28966
nene_edch-density,wire_length_um,3.11444e+06
nene_edch-eco1,bench_cycles,720313
nene_edch-eco1,bench_drain_cycles,13579
nene_edch-eco1,bench_stim_end_ns,8.38112e+06
nene_edch-eco1,bench_stim_start_ns,75987
nene_edch-eco1,cell_area_um2,742282
nene_edch-eco1,core_area_um2,6.72634e+06
nene_edch-eco1,die_area_um2,6.84154e+06
nene_edch-eco1,excepted_endpoints,2798
nene_edch-eco1,exceptions,7
nene_edch-eco1,hold_slack_ns,0.08159
nene_edch-eco1,max_delays_ns,10
nene_edch-eco1,period_ns,11.76
nene_edch-eco1,power_mw,4.14272
nene_edch-eco1,setup_slack_ns,1.70742
nene_edch-eco1,synth_cells,35912
nene_edch-eco1,timed_endpoints,27808
nene_edch-eco1,wire_length_um,3.08582e+06
nene_edch-eco1-density,bench_cycles,720313
nene_edch-eco1-density,bench_drain_cycles,13579
nene_edch-eco1-density,bench_stim_end_ns,8.38112e+06
nene_edch-eco1-density,bench_stim_start_ns,75987
nene_edch-eco1-density,cell_area_um2,742282
nene_edch-eco1-density,core_area_um2,6.72634e+06
nene_edch-eco1-density,die_area_um2,6.84154e+06
nene_edch-eco1-density,excepted_endpoints,2798
nene_edch-eco1-density,exceptions,7
nene_edch-eco1-density,hold_slack_ns,0.08159
nene_edch-eco1-density,max_delays_ns,10
nene_edch-eco1-density,period_ns,11.76
nene_edch-eco1-density,power_mw,4.14272
nene_edch-eco1-density,setup_slack_ns,1.70742
nene_edch-eco1-density,synth_cells,35912
nene_edch-eco1-density,timed_endpoints,27808
nene_edch-eco1-density,wire_length_um,3.08582e+06
