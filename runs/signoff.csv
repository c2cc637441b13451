name,figure,value
kkr_lane,bench_latency_cycles,22
kkr_lane,bench_samples_per_cycle,48
kkr_lane,cell_area_um2,4397.65
kkr_lane,core_area_um2,222017
kkr_lane,die_area_um2,224182
kkr_lane,excepted_endpoints,444
kkr_lane,exceptions,7
kkr_lane,hold_slack_ns,0.004453
kkr_lane,max_delays_ns,0.8888
kkr_lane,period_ns,0.8888
kkr_lane,power_mw,360.148
kkr_lane,setup_slack_ns,0.001288
kkr_lane,synth_cells,14011
kkr_lane,timed_endpoints,23362
kkr_lane,wire_length_um,939761
kkr_tile,bench_latency_cycles,22
kkr_tile,bench_samples_per_cycle,48
kkr_tile,cell_area_um2,8616.68
kkr_tile,core_area_um2,14631.3
kkr_tile,die_area_um2,15158.5
kkr_tile,excepted_endpoints,0
kkr_tile,exceptions,1
kkr_tile,hold_slack_ns,0.009394
kkr_tile,period_ns,0.8888
kkr_tile,power_mw,39.6169
kkr_tile,setup_slack_ns,0.015399
kkr_tile,synth_cells,58787
kkr_tile,timed_endpoints,18536
kkr_tile,wire_length_um,216027
