name,figure,value
hamadan_fde,bench_block_cycles,6568
hamadan_fde,bench_workload_from_ns,205929
hamadan_fde,bench_workload_to_ns,671691
hamadan_fde,cell_area_um2,2.53568e+06
hamadan_fde,core_area_um2,5.73098e+06
hamadan_fde,die_area_um2,5.8835e+06
hamadan_fde,excepted_endpoints,334
hamadan_fde,exceptions,12
hamadan_fde,hold_slack_ns,0.049908
hamadan_fde,max_delays_ns,8
hamadan_fde,period_ns,8.333
hamadan_fde,power_mw,70.4753
hamadan_fde,setup_slack_ns,0.012331
hamadan_fde,synth_cells,155547
hamadan_fde,timed_endpoints,58390
hamadan_fde,wire_length_um,1.02926e+07
