name,figure,value
vit,bench_first_word_cycles,302
vit,bench_first_word_fp16,302
vit,bench_idle_begin_ns,210
vit,bench_idle_end_ns,3210
vit,bench_partial_begin_ns,2433.5
vit,bench_partial_end_ns,10236.5
vit,bench_strips_tile_cycles,2272.25
vit,bench_tile_cycles,2493.75
vit,bench_workload_begin_ns,3162.5
vit,bench_workload_end_ns,13137.5
vit,cell_area_um2,13910
vit,core_area_um2,37655.7
vit,die_area_um2,39397.6
vit,excepted_endpoints,0
vit,exceptions,1
vit,hold_slack_ns,-0.002992
vit,period_ns,1
vit,power_mw,76.8064
vit,setup_slack_ns,0.004621
vit,synth_cells,84626
vit,timed_endpoints,70011
vit,wire_length_um,652063
