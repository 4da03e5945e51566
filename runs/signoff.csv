name,figure,value
tag_matcher,bench_arrival_cycles_per_op,2
tag_matcher,bench_head_match_latency,9
tag_matcher,bench_post_cycles_per_op,2
tag_matcher,bench_prq_middle_arrival_cycles_per_op,2.576
tag_matcher,bench_prq_middle_post_cycles_per_op,2.366
tag_matcher,bench_prq_second_arrival_cycles_per_op,2.524
tag_matcher,bench_prq_second_post_cycles_per_op,2.293
tag_matcher,bench_umq_middle_arrival_cycles_per_op,2.398
tag_matcher,bench_umq_middle_post_cycles_per_op,2.398
tag_matcher,bench_umq_second_arrival_cycles_per_op,2.471
tag_matcher,bench_umq_second_post_cycles_per_op,2.471
tag_matcher,cell_area_um2,16149.5
tag_matcher,core_area_um2,50960
tag_matcher,die_area_um2,52970.9
tag_matcher,excepted_endpoints,0
tag_matcher,exceptions,2
tag_matcher,hold_slack_ns,0.011762
tag_matcher,period_ns,0.941
tag_matcher,power_mw,64.5398
tag_matcher,setup_slack_ns,0.02237
tag_matcher,synth_cells,89889
tag_matcher,timed_endpoints,69340
tag_matcher,wire_length_um,1.1951e+06
