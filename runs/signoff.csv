name,figure,value
kkr_lane,bench_latency_cycles,22
kkr_lane,bench_samples_per_cycle,48
kkr_lane,synth_cells,13870
kkr_tile,bench_latency_cycles,22
kkr_tile,bench_samples_per_cycle,48
kkr_tile,cell_area_um2,8614.23
kkr_tile,core_area_um2,14631.3
kkr_tile,die_area_um2,15158.5
kkr_tile,excepted_endpoints,0
kkr_tile,exceptions,1
kkr_tile,hold_slack_ns,0.008413
kkr_tile,period_ns,0.8888
kkr_tile,power_mw,39.4729
kkr_tile,setup_slack_ns,0.014245
kkr_tile,synth_cells,58787
kkr_tile,timed_endpoints,18536
kkr_tile,wire_length_um,213554
