name,figure,value
pcs_lane,bench_lane_latency_tbt3_cycles,12
pcs_lane,bench_lane_latency_usb4_cycles,12
pcs_lane,bench_lost_words,0
pcs_lane,bench_sustained_gbps,20.625
pcs_lane,cell_area_um2,3006.41
pcs_lane,core_area_um2,6235.57
pcs_lane,die_area_um2,6989.07
pcs_lane,excepted_endpoints,0
pcs_lane,exceptions,2
pcs_lane,hold_slack_ns,0.006807
pcs_lane,period_ns,1
pcs_lane,power_mw,20.4677
pcs_lane,setup_slack_ns,0.028023
pcs_lane,synth_cells,24718
pcs_lane,timed_endpoints,7458
pcs_lane,wire_length_um,121746
pcs_top,bench_east_latency_tbt3_cycles,17
pcs_top,bench_east_latency_usb4_cycles,17
pcs_top,bench_lost_words,0
pcs_top,bench_sustained_gbps,20.625
pcs_top,cell_area_um2,870.572
pcs_top,core_area_um2,46712.9
pcs_top,die_area_um2,48638.9
pcs_top,excepted_endpoints,1770
pcs_top,exceptions,8
pcs_top,hold_slack_ns,0.006703
pcs_top,max_delays_ns,1
pcs_top,period_ns,1
pcs_top,power_mw,113.486
pcs_top,setup_slack_ns,0.085033
pcs_top,synth_cells,4644
pcs_top,timed_endpoints,5439
pcs_top,wire_length_um,45517.3
