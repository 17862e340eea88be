name,figure,value
hamadan_fde,bench_block_cycles,8084
hamadan_fde,bench_estimate_error_db_guard_echo,0.6
hamadan_fde,bench_estimate_error_db_guard_loss,-29.9
hamadan_fde,bench_miss_rate_disabled_first_train,18.4
hamadan_fde,bench_miss_rate_disabled_guard_echo,65.1
hamadan_fde,bench_miss_rate_disabled_largest_offset,0
hamadan_fde,bench_miss_rate_disabled_long_echo,47.4
hamadan_fde,bench_miss_rate_disabled_odd_offset,0
hamadan_fde,bench_miss_rate_disabled_odd_start,0
hamadan_fde,bench_miss_rate_disabled_overlap,0
hamadan_fde,bench_miss_rate_disabled_pre_echo,66.4
hamadan_fde,bench_miss_rate_disabled_reset_values,0
hamadan_fde,bench_miss_rate_disabled_sigma_floor,43
hamadan_fde,bench_miss_rate_disabled_sigma_max,79.3
hamadan_fde,bench_miss_rate_disabled_single_bin,14.1
hamadan_fde,bench_miss_rate_disabled_software_window,64.1
hamadan_fde,bench_miss_rate_disabled_straddle,22.1
hamadan_fde,bench_miss_rate_disabled_two_marks,0
hamadan_fde,bench_miss_rate_disabled_unexpected_skip,0
hamadan_fde,bench_miss_rate_disabled_workload,41.8
hamadan_fde,bench_miss_rate_enabled_first_train,70.4
hamadan_fde,bench_miss_rate_enabled_guard_echo,75.3
hamadan_fde,bench_miss_rate_enabled_largest_offset,72.7
hamadan_fde,bench_miss_rate_enabled_long_echo,78.3
hamadan_fde,bench_miss_rate_enabled_odd_offset,70.4
hamadan_fde,bench_miss_rate_enabled_odd_start,67.1
hamadan_fde,bench_miss_rate_enabled_overlap,39.3
hamadan_fde,bench_miss_rate_enabled_pre_echo,60.1
hamadan_fde,bench_miss_rate_enabled_reset_values,79
hamadan_fde,bench_miss_rate_enabled_sigma_floor,88.5
hamadan_fde,bench_miss_rate_enabled_sigma_max,86.7
hamadan_fde,bench_miss_rate_enabled_single_bin,87.1
hamadan_fde,bench_miss_rate_enabled_software_window,10.4
hamadan_fde,bench_miss_rate_enabled_straddle,65.1
hamadan_fde,bench_miss_rate_enabled_two_marks,74.2
hamadan_fde,bench_miss_rate_enabled_unexpected_skip,24.7
hamadan_fde,bench_miss_rate_enabled_workload,53.4
hamadan_fde,bench_workload_from_ns,206129
hamadan_fde,bench_workload_to_ns,810052
hamadan_fde,cell_area_um2,2.55454e+06
hamadan_fde,core_area_um2,5.90436e+06
hamadan_fde,die_area_um2,6.06195e+06
hamadan_fde,excepted_endpoints,334
hamadan_fde,exceptions,12
hamadan_fde,hold_slack_ns,0.046797
hamadan_fde,max_delays_ns,8
hamadan_fde,period_ns,8.333
hamadan_fde,power_mw,84.615
hamadan_fde,setup_slack_ns,0.466992
hamadan_fde,synth_cells,157749
hamadan_fde,timed_endpoints,59612
hamadan_fde,wire_length_um,1.10159e+07
hamadan_fde_eco125,bench_block_cycles,8084
hamadan_fde_eco125,bench_estimate_error_db_guard_echo,0.6
hamadan_fde_eco125,bench_estimate_error_db_guard_loss,-29.9
hamadan_fde_eco125,bench_miss_rate_disabled_first_train,18.4
hamadan_fde_eco125,bench_miss_rate_disabled_guard_echo,65.1
hamadan_fde_eco125,bench_miss_rate_disabled_largest_offset,0
hamadan_fde_eco125,bench_miss_rate_disabled_long_echo,47.4
hamadan_fde_eco125,bench_miss_rate_disabled_odd_offset,0
hamadan_fde_eco125,bench_miss_rate_disabled_odd_start,0
hamadan_fde_eco125,bench_miss_rate_disabled_overlap,0
hamadan_fde_eco125,bench_miss_rate_disabled_pre_echo,66.4
hamadan_fde_eco125,bench_miss_rate_disabled_reset_values,0
hamadan_fde_eco125,bench_miss_rate_disabled_sigma_floor,43
hamadan_fde_eco125,bench_miss_rate_disabled_sigma_max,79.3
hamadan_fde_eco125,bench_miss_rate_disabled_single_bin,14.1
hamadan_fde_eco125,bench_miss_rate_disabled_software_window,64.1
hamadan_fde_eco125,bench_miss_rate_disabled_straddle,22.1
hamadan_fde_eco125,bench_miss_rate_disabled_two_marks,0
hamadan_fde_eco125,bench_miss_rate_disabled_unexpected_skip,0
hamadan_fde_eco125,bench_miss_rate_disabled_workload,41.8
hamadan_fde_eco125,bench_miss_rate_enabled_first_train,70.4
hamadan_fde_eco125,bench_miss_rate_enabled_guard_echo,75.3
hamadan_fde_eco125,bench_miss_rate_enabled_largest_offset,72.7
hamadan_fde_eco125,bench_miss_rate_enabled_long_echo,78.3
hamadan_fde_eco125,bench_miss_rate_enabled_odd_offset,70.4
hamadan_fde_eco125,bench_miss_rate_enabled_odd_start,67.1
hamadan_fde_eco125,bench_miss_rate_enabled_overlap,39.3
hamadan_fde_eco125,bench_miss_rate_enabled_pre_echo,60.1
hamadan_fde_eco125,bench_miss_rate_enabled_reset_values,79
hamadan_fde_eco125,bench_miss_rate_enabled_sigma_floor,88.5
hamadan_fde_eco125,bench_miss_rate_enabled_sigma_max,86.7
hamadan_fde_eco125,bench_miss_rate_enabled_single_bin,87.1
hamadan_fde_eco125,bench_miss_rate_enabled_software_window,10.4
hamadan_fde_eco125,bench_miss_rate_enabled_straddle,65.1
hamadan_fde_eco125,bench_miss_rate_enabled_two_marks,74.2
hamadan_fde_eco125,bench_miss_rate_enabled_unexpected_skip,24.7
hamadan_fde_eco125,bench_miss_rate_enabled_workload,53.4
hamadan_fde_eco125,bench_workload_from_ns,206124
hamadan_fde_eco125,bench_workload_to_ns,785844
hamadan_fde_eco125,cell_area_um2,2.55454e+06
hamadan_fde_eco125,core_area_um2,5.90436e+06
hamadan_fde_eco125,die_area_um2,6.06195e+06
hamadan_fde_eco125,excepted_endpoints,334
hamadan_fde_eco125,exceptions,12
hamadan_fde_eco125,hold_slack_ns,0.046797
hamadan_fde_eco125,max_delays_ns,8
hamadan_fde_eco125,period_ns,8
hamadan_fde_eco125,power_mw,88.1326
hamadan_fde_eco125,setup_slack_ns,0.133991
hamadan_fde_eco125,synth_cells,157749
hamadan_fde_eco125,timed_endpoints,59612
hamadan_fde_eco125,wire_length_um,1.10159e+07
