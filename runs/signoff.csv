name,figure,value
cpe,bench_latency_cycles,83
cpe,bench_pass_cycles,64
cpe,cell_area_um2,23357.9
cpe,core_area_um2,53049.7
cpe,die_area_um2,55076.5
cpe,excepted_endpoints,348
cpe,exceptions,15
cpe,hold_slack_ns,0.000774
cpe,max_delays_ns,1
cpe,period_ns,1
cpe,power_mw,127.848
cpe,setup_slack_ns,0.024433
cpe,synth_cells,153763
cpe,timed_endpoints,98709
cpe,wire_length_um,1.08386e+06
cpe_pair,cell_area_um2,99.4648
cpe_pair,core_area_um2,114369
cpe_pair,die_area_um2,115065
cpe_pair,excepted_endpoints,8
cpe_pair,exceptions,11
cpe_pair,hold_slack_ns,0.022464
cpe_pair,max_delays_ns,1
cpe_pair,period_ns,1
cpe_pair,power_mw,255.832
cpe_pair,setup_slack_ns,0.044268
cpe_pair,synth_cells,0
cpe_pair,timed_endpoints,2552
cpe_pair,wire_length_um,5859.86
