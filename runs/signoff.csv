name,figure,value
bhangra_vnm,bench_latency_cycles,12
bhangra_vnm,bench_rx_rate_x1000,2000
bhangra_vnm,bench_tx_rate_x1000,2000
bhangra_vnm,cell_area_um2,12169.2
bhangra_vnm,core_area_um2,216452
bhangra_vnm,die_area_um2,219445
bhangra_vnm,excepted_endpoints,576
bhangra_vnm,exceptions,21
bhangra_vnm,hold_slack_ns,0.000987
bhangra_vnm,max_delays_ns,0.909
bhangra_vnm,period_ns,0.909
bhangra_vnm,power_mw,373.206
bhangra_vnm,setup_slack_ns,-0.125435
bhangra_vnm,synth_cells,47215
bhangra_vnm,timed_endpoints,55514
bhangra_vnm,wire_length_um,1.74891e+06
vnm_partition,bench_cycles,4000
vnm_partition,bench_workload_end_ns,10790
vnm_partition,bench_workload_start_ns,7150
vnm_partition,cell_area_um2,2998.07
vnm_partition,core_area_um2,16585
vnm_partition,die_area_um2,17146.1
vnm_partition,excepted_endpoints,0
vnm_partition,exceptions,4
vnm_partition,hold_slack_ns,0.001678
vnm_partition,period_ns,0.909
vnm_partition,power_mw,42.0044
vnm_partition,setup_slack_ns,0.009011
vnm_partition,synth_cells,12042
vnm_partition,timed_endpoints,17376
vnm_partition,wire_length_um,140264
