name,figure,value
rfft_lane,cell_area_um2,4895.72
rfft_lane,core_area_um2,22038
rfft_lane,die_area_um2,22038
rfft_lane,excepted_endpoints,0
rfft_lane,exceptions,2
rfft_lane,hold_slack_ns,0.006303
rfft_lane,period_ns,1
rfft_lane,power_mw,66.0895
rfft_lane,setup_slack_ns,0.056471
rfft_lane,synth_cells,24168
rfft_lane,timed_endpoints,31930
rfft_lane,wire_length_um,229085
rfft_lane_final,cell_area_um2,5153.49
rfft_lane_final,core_area_um2,22038
rfft_lane_final,die_area_um2,22038
rfft_lane_final,excepted_endpoints,0
rfft_lane_final,exceptions,2
rfft_lane_final,hold_slack_ns,0.006785
rfft_lane_final,period_ns,1
rfft_lane_final,power_mw,66.9012
rfft_lane_final,setup_slack_ns,0.048971
rfft_lane_final,synth_cells,25856
rfft_lane_final,timed_endpoints,33890
rfft_lane_final,wire_length_um,234141
rfft_top,bench_samples_per_kcycle,1000
rfft_top,cell_area_um2,4846.93
rfft_top,core_area_um2,235579
rfft_top,die_area_um2,235579
rfft_top,excepted_endpoints,1948
rfft_top,exceptions,8
rfft_top,hold_slack_ns,0.004048
rfft_top,max_delays_ns,1
rfft_top,period_ns,1
rfft_top,power_mw,538.07
rfft_top,setup_slack_ns,0.045508
rfft_top,synth_cells,15995
rfft_top,timed_endpoints,34074
rfft_top,wire_length_um,651893
rfft_top_final,bench_samples_per_kcycle,1000
rfft_top_final,cell_area_um2,4846.93
rfft_top_final,core_area_um2,235579
rfft_top_final,die_area_um2,235579
rfft_top_final,excepted_endpoints,1948
rfft_top_final,exceptions,8
rfft_top_final,hold_slack_ns,0.004048
rfft_top_final,max_delays_ns,1
rfft_top_final,period_ns,1
rfft_top_final,power_mw,544.742
rfft_top_final,setup_slack_ns,0.046408
rfft_top_final,synth_cells,15995
rfft_top_final,timed_endpoints,34074
rfft_top_final,wire_length_um,651907
