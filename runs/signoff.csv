name,figure,value
helena_chn,bench_east_samples_per_kcycle,1000
helena_chn,bench_port_latency_cycles,51
helena_chn,bench_search_cycles,497
helena_chn,bench_sweep_cycles,10049
helena_chn,cell_area_um2,614936
helena_chn,core_area_um2,5.91354e+06
helena_chn,die_area_um2,6.70989e+06
helena_chn,excepted_endpoints,3213
helena_chn,exceptions,57
helena_chn,hold_slack_ns,0.043848
helena_chn,max_delays_ns,95
helena_chn,multicycles,-1
helena_chn,period_ns,12.5
helena_chn,power_mw,114.785
helena_chn,setup_slack_ns,0.213486
helena_chn,synth_cells,66416
helena_chn,timed_endpoints,34960
helena_chn,wire_length_um,3.25481e+06
