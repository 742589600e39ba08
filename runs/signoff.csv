name,figure,value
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
