name,figure,value
pacarana_mp,bench_full_end_ns,5400
pacarana_mp,bench_full_start_ns,2900
pacarana_mp,bench_idle_end_ns,6087.5
pacarana_mp,bench_idle_start_ns,5587.5
pacarana_mp,bench_read_gbps,25.6
pacarana_mp,bench_read_gbps_at_128,24.85
pacarana_mp,bench_req_to_cmd_cycles,6
pacarana_mp,bench_requests_per_cycle,1
pacarana_mp,bench_ret_to_rsp_cycles,5
pacarana_mp,cell_area_um2,7199.69
pacarana_mp,core_area_um2,20370.1
pacarana_mp,die_area_um2,21675.5
pacarana_mp,excepted_endpoints,700
pacarana_mp,exceptions,14
pacarana_mp,hold_slack_ns,0.008964
pacarana_mp,max_delays_ns,6.25
pacarana_mp,period_ns,1.25
pacarana_mp,power_mw,76.0476
pacarana_mp,setup_slack_ns,0.122146
pacarana_mp,synth_cells,40270
pacarana_mp,timed_endpoints,40848
pacarana_mp,wire_length_um,389121
pacarana_mp_1ghz,bench_full_end_ns,4320
pacarana_mp_1ghz,bench_full_start_ns,2320
pacarana_mp_1ghz,bench_idle_end_ns,4870
pacarana_mp_1ghz,bench_idle_start_ns,4470
pacarana_mp_1ghz,bench_read_gbps,32
pacarana_mp_1ghz,bench_read_gbps_at_128,31.06
pacarana_mp_1ghz,bench_read_gbps_at_160,25.09
pacarana_mp_1ghz,bench_req_to_cmd_cycles,6
pacarana_mp_1ghz,bench_requests_per_cycle,1
pacarana_mp_1ghz,bench_ret_to_rsp_cycles,5
pacarana_mp_1ghz,cell_area_um2,7421.34
pacarana_mp_1ghz,core_area_um2,20698.8
pacarana_mp_1ghz,die_area_um2,22014.8
pacarana_mp_1ghz,excepted_endpoints,702
pacarana_mp_1ghz,exceptions,14
pacarana_mp_1ghz,hold_slack_ns,0.010298
pacarana_mp_1ghz,max_delays_ns,6
pacarana_mp_1ghz,period_ns,1
pacarana_mp_1ghz,power_mw,94.5142
pacarana_mp_1ghz,setup_slack_ns,0.038588
pacarana_mp_1ghz,synth_cells,41054
pacarana_mp_1ghz,timed_endpoints,40852
pacarana_mp_1ghz,wire_length_um,393148
pacarana_mp_eco,bench_full_end_ns,5400
pacarana_mp_eco,bench_full_start_ns,2900
pacarana_mp_eco,bench_idle_end_ns,6087.5
pacarana_mp_eco,bench_idle_start_ns,5587.5
pacarana_mp_eco,bench_read_gbps,25.6
pacarana_mp_eco,bench_read_gbps_at_128,24.85
pacarana_mp_eco,bench_req_to_cmd_cycles,6
pacarana_mp_eco,bench_requests_per_cycle,1
pacarana_mp_eco,bench_ret_to_rsp_cycles,5
pacarana_mp_eco,cell_area_um2,7342.91
pacarana_mp_eco,core_area_um2,20370.1
pacarana_mp_eco,die_area_um2,21675.5
pacarana_mp_eco,excepted_endpoints,700
pacarana_mp_eco,exceptions,14
pacarana_mp_eco,hold_slack_ns,0.00914
pacarana_mp_eco,max_delays_ns,6.25
pacarana_mp_eco,period_ns,1.25
pacarana_mp_eco,power_mw,76.0987
pacarana_mp_eco,setup_slack_ns,0.140782
pacarana_mp_eco,synth_cells,40851
pacarana_mp_eco,timed_endpoints,40848
pacarana_mp_eco,wire_length_um,405963
pacarana_mp_lp,bench_full_end_ns,5400
pacarana_mp_lp,bench_full_start_ns,2900
pacarana_mp_lp,bench_idle_end_ns,6087.5
pacarana_mp_lp,bench_idle_start_ns,5587.5
pacarana_mp_lp,bench_read_gbps,25.6
pacarana_mp_lp,bench_read_gbps_at_128,24.85
pacarana_mp_lp,bench_req_to_cmd_cycles,6
pacarana_mp_lp,bench_requests_per_cycle,1
pacarana_mp_lp,bench_ret_to_rsp_cycles,5
pacarana_mp_lp,cell_area_um2,6728.01
pacarana_mp_lp,core_area_um2,19377.2
pacarana_mp_lp,die_area_um2,20651.1
pacarana_mp_lp,excepted_endpoints,702
pacarana_mp_lp,exceptions,14
pacarana_mp_lp,hold_slack_ns,0.011692
pacarana_mp_lp,max_delays_ns,6.25
pacarana_mp_lp,period_ns,1.25
pacarana_mp_lp,power_mw,71.5504
pacarana_mp_lp,setup_slack_ns,0.139817
pacarana_mp_lp,synth_cells,31935
pacarana_mp_lp,timed_endpoints,41300
pacarana_mp_lp,wire_length_um,354136
pacarana_mp_metal,bench_full_end_ns,5400
pacarana_mp_metal,bench_full_start_ns,2900
pacarana_mp_metal,bench_idle_end_ns,6087.5
pacarana_mp_metal,bench_idle_start_ns,5587.5
pacarana_mp_metal,bench_read_gbps,25.6
pacarana_mp_metal,bench_read_gbps_at_128,24.85
pacarana_mp_metal,bench_req_to_cmd_cycles,6
pacarana_mp_metal,bench_requests_per_cycle,1
pacarana_mp_metal,bench_ret_to_rsp_cycles,5
pacarana_mp_metal,cell_area_um2,7342.91
pacarana_mp_metal,core_area_um2,20370.1
pacarana_mp_metal,die_area_um2,21675.5
pacarana_mp_metal,excepted_endpoints,702
pacarana_mp_metal,exceptions,14
pacarana_mp_metal,hold_slack_ns,0.00914
pacarana_mp_metal,max_delays_ns,6.25
pacarana_mp_metal,period_ns,1.25
pacarana_mp_metal,power_mw,76.1036
pacarana_mp_metal,setup_slack_ns,0.097954
pacarana_mp_metal,synth_cells,40873
pacarana_mp_metal,timed_endpoints,40852
pacarana_mp_metal,wire_length_um,407874
pacarana_mp_tall,bench_full_end_ns,5400
pacarana_mp_tall,bench_full_start_ns,2900
pacarana_mp_tall,bench_idle_end_ns,6087.5
pacarana_mp_tall,bench_idle_start_ns,5587.5
pacarana_mp_tall,bench_read_gbps,25.6
pacarana_mp_tall,bench_read_gbps_at_128,24.85
pacarana_mp_tall,bench_req_to_cmd_cycles,6
pacarana_mp_tall,bench_requests_per_cycle,1
pacarana_mp_tall,bench_ret_to_rsp_cycles,5
pacarana_mp_tall,cell_area_um2,6721.22
pacarana_mp_tall,core_area_um2,19371.6
pacarana_mp_tall,die_area_um2,20645.3
pacarana_mp_tall,excepted_endpoints,702
pacarana_mp_tall,exceptions,14
pacarana_mp_tall,hold_slack_ns,0.01282
pacarana_mp_tall,max_delays_ns,6.25
pacarana_mp_tall,period_ns,1.25
pacarana_mp_tall,power_mw,71.3343
pacarana_mp_tall,setup_slack_ns,0.128784
pacarana_mp_tall,synth_cells,31935
pacarana_mp_tall,timed_endpoints,41300
pacarana_mp_tall,wire_length_um,333304
