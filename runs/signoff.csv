name,figure,value
rfft_lane,cell_area_um2,4926.89
rfft_lane,core_area_um2,22038
rfft_lane,die_area_um2,22038
rfft_lane,excepted_endpoints,0
rfft_lane,exceptions,2
rfft_lane,hold_slack_ns,0.005066
rfft_lane,period_ns,1
rfft_lane,power_mw,66.0425
rfft_lane,setup_slack_ns,0.051651
rfft_lane,synth_cells,24597
rfft_lane,timed_endpoints,32574
rfft_lane,wire_length_um,224953
rfft_lane_final,cell_area_um2,5255.27
rfft_lane_final,core_area_um2,22038
rfft_lane_final,die_area_um2,22038
rfft_lane_final,excepted_endpoints,0
rfft_lane_final,exceptions,2
rfft_lane_final,hold_slack_ns,0.006551
rfft_lane_final,period_ns,1
rfft_lane_final,power_mw,66.9809
rfft_lane_final,setup_slack_ns,0.064562
rfft_lane_final,synth_cells,26275
rfft_lane_final,timed_endpoints,34662
rfft_lane_final,wire_length_um,235330
rfft_top,bench_samples_per_kcycle,1000
rfft_top,cell_area_um2,4825.4
rfft_top,core_area_um2,235579
rfft_top,die_area_um2,235579
rfft_top,excepted_endpoints,1948
rfft_top,exceptions,8
rfft_top,hold_slack_ns,0.006654
rfft_top,max_delays_ns,1
rfft_top,period_ns,1
rfft_top,power_mw,537.126
rfft_top,setup_slack_ns,0.107305
rfft_top,synth_cells,15842
rfft_top,timed_endpoints,34094
rfft_top,wire_length_um,646918
rfft_top_final,bench_samples_per_kcycle,1000
rfft_top_final,cell_area_um2,4825.4
rfft_top_final,core_area_um2,235579
rfft_top_final,die_area_um2,235579
rfft_top_final,excepted_endpoints,1948
rfft_top_final,exceptions,8
rfft_top_final,hold_slack_ns,0.006654
rfft_top_final,max_delays_ns,1
rfft_top_final,period_ns,1
rfft_top_final,power_mw,544.81
rfft_top_final,setup_slack_ns,0.105841
rfft_top_final,synth_cells,15842
rfft_top_final,timed_endpoints,34094
rfft_top_final,wire_length_um,646904
