name,figure,value
cpe,bench_latency_cycles,83
cpe,bench_pass_cycles,64
cpe,cell_area_um2,23715.3
cpe,core_area_um2,53049.7
cpe,die_area_um2,55076.5
cpe,excepted_endpoints,292
cpe,exceptions,16
cpe,hold_slack_ns,0.001375
cpe,max_delays_ns,1
cpe,period_ns,1
cpe,power_mw,128.328
cpe,setup_slack_ns,0.009941
cpe,synth_cells,154034
cpe,timed_endpoints,98616
cpe,wire_length_um,1.07407e+06
cpe_pair,cell_area_um2,99.4648
cpe_pair,core_area_um2,114369
cpe_pair,die_area_um2,115065
cpe_pair,excepted_endpoints,8
cpe_pair,exceptions,12
cpe_pair,hold_slack_ns,0.014537
cpe_pair,max_delays_ns,1
cpe_pair,period_ns,1
cpe_pair,power_mw,256.791
cpe_pair,setup_slack_ns,0.036968
cpe_pair,synth_cells,0
cpe_pair,timed_endpoints,2552
cpe_pair,wire_length_um,5859.86
