name,figure,value
acq_lane,bench_burst_cycles,4938
acq_lane,bench_burst_cycles_max,5048
acq_lane,bench_capacity_ratio,2.733
acq_lane,bench_search_end_ns,17965.8
acq_lane,bench_search_start_ns,15965.8
acq_lane,bench_short_capacity_ratio,2.043
acq_lane,cell_area_um2,6241.9
acq_lane,core_area_um2,10132.8
acq_lane,die_area_um2,10425.9
acq_lane,excepted_endpoints,0
acq_lane,exceptions,4
acq_lane,hold_slack_ns,0.00888
acq_lane,period_ns,1
acq_lane,power_mw,21.5838
acq_lane,setup_slack_ns,0.045491
acq_lane,synth_cells,40373
acq_lane,timed_endpoints,27396
acq_lane,wire_length_um,155981
acq_top,bench_burst_cycles,4878
acq_top,bench_burst_cycles_max,4982
acq_top,bench_capacity_ratio,2.766
acq_top,bench_search_end_ns,17965.8
acq_top,bench_search_start_ns,15965.8
acq_top,bench_short_capacity_ratio,2.045
acq_top,cell_area_um2,7334.15
acq_top,core_area_um2,151393
acq_top,die_area_um2,151690
acq_top,excepted_endpoints,0
acq_top,exceptions,6
acq_top,hold_slack_ns,-0.053364
acq_top,period_ns,1
acq_top,power_mw,209.287
acq_top,setup_slack_ns,0
acq_top,synth_cells,33796
acq_top,timed_endpoints,43048
acq_top,wire_length_um,804029
