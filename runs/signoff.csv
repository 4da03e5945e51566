name,figure,value
tag_matcher,bench_arrival_cycles_per_op,2
tag_matcher,bench_head_match_latency,9
tag_matcher,bench_post_cycles_per_op,2
tag_matcher,cell_area_um2,15322
tag_matcher,core_area_um2,50960
tag_matcher,die_area_um2,52970.9
tag_matcher,excepted_endpoints,0
tag_matcher,exceptions,2
tag_matcher,hold_slack_ns,0.005263
tag_matcher,period_ns,0.941
tag_matcher,power_mw,111.668
tag_matcher,setup_slack_ns,0.004642
tag_matcher,synth_cells,88058
tag_matcher,timed_endpoints,67340
tag_matcher,wire_length_um,1.23669e+06
