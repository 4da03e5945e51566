name,figure,value
tag_matcher,bench_arrival_cycles_per_op,2
tag_matcher,bench_head_match_latency,9
tag_matcher,bench_post_cycles_per_op,2
tag_matcher,cell_area_um2,14837.2
tag_matcher,core_area_um2,50960
tag_matcher,die_area_um2,52970.9
tag_matcher,excepted_endpoints,0
tag_matcher,exceptions,2
tag_matcher,hold_slack_ns,0.010738
tag_matcher,period_ns,0.941
tag_matcher,power_mw,66.4448
tag_matcher,setup_slack_ns,0.045919
tag_matcher,synth_cells,81787
tag_matcher,timed_endpoints,67790
tag_matcher,wire_length_um,1.10498e+06
