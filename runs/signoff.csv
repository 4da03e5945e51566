name,figure,value
tag_matcher,bench_arrival_cycles_per_op,2
tag_matcher,bench_head_match_latency,9
tag_matcher,bench_post_cycles_per_op,2
tag_matcher,bench_prq_middle_arrival_cycles_per_op,2.513
tag_matcher,bench_prq_middle_post_cycles_per_op,2.262
tag_matcher,bench_prq_second_arrival_cycles_per_op,2.503
tag_matcher,bench_prq_second_post_cycles_per_op,2.188
tag_matcher,bench_umq_middle_arrival_cycles_per_op,2.398
tag_matcher,bench_umq_middle_post_cycles_per_op,2.398
tag_matcher,bench_umq_second_arrival_cycles_per_op,2.471
tag_matcher,bench_umq_second_post_cycles_per_op,2.471
tag_matcher,cell_area_um2,17768.9
tag_matcher,core_area_um2,50960
tag_matcher,die_area_um2,52970.9
tag_matcher,excepted_endpoints,0
tag_matcher,exceptions,2
tag_matcher,hold_slack_ns,0.013217
tag_matcher,period_ns,0.941
tag_matcher,power_mw,65.3797
tag_matcher,setup_slack_ns,0.044199
tag_matcher,synth_cells,95442
tag_matcher,timed_endpoints,77882
tag_matcher,wire_length_um,1.29352e+06
