name,figure,value
cpr_subc,bench_loop_latency_cycles,9
cpr_subc,bench_symbols_per_cycle,4
cpr_subc,cell_area_um2,4336.79
cpr_subc,core_area_um2,7645.75
cpr_subc,die_area_um2,8033
cpr_subc,excepted_endpoints,926
cpr_subc,exceptions,10
cpr_subc,hold_slack_ns,0.007694
cpr_subc,max_delays_ns,1.8
cpr_subc,period_ns,1
cpr_subc,power_mw,14.544
cpr_subc,setup_slack_ns,0.05476
cpr_subc,synth_cells,29919
cpr_subc,timed_endpoints,15241
cpr_subc,wire_length_um,120655
cpr_top,bench_symbols_per_cycle,16
cpr_top,cell_area_um2,2482.16
cpr_top,core_area_um2,64963.8
cpr_top,die_area_um2,64963.8
cpr_top,excepted_endpoints,720
cpr_top,exceptions,4
cpr_top,hold_slack_ns,0.008276
cpr_top,max_delays_ns,1
cpr_top,period_ns,1
cpr_top,power_mw,81.4276
cpr_top,setup_slack_ns,0.016895
cpr_top,synth_cells,13673
cpr_top,timed_endpoints,14407
cpr_top,wire_length_um,219174
cpr_top_eco,bench_symbols_per_cycle,16
cpr_top_eco,cell_area_um2,2504.44
cpr_top_eco,core_area_um2,64963.8
cpr_top_eco,die_area_um2,64963.8
cpr_top_eco,excepted_endpoints,714
cpr_top_eco,exceptions,4
cpr_top_eco,hold_slack_ns,0.010304
cpr_top_eco,max_delays_ns,1
cpr_top_eco,period_ns,1
cpr_top_eco,power_mw,92.0405
cpr_top_eco,setup_slack_ns,0.016305
cpr_top_eco,synth_cells,13434
cpr_top_eco,timed_endpoints,14056
cpr_top_eco,wire_length_um,207550
