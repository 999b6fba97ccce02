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
vit-eco,bench_first_word_cycles,302
vit-eco,bench_first_word_fp16,302
vit-eco,bench_idle_begin_ns,210
vit-eco,bench_idle_end_ns,3210
vit-eco,bench_partial_begin_ns,2433.5
vit-eco,bench_partial_end_ns,10236.5
vit-eco,bench_strips_tile_cycles,2272.25
vit-eco,bench_tile_cycles,2493.75
vit-eco,bench_workload_begin_ns,3162.5
vit-eco,bench_workload_end_ns,13137.5
vit-eco,cell_area_um2,13682.8
vit-eco,core_area_um2,37655.7
vit-eco,die_area_um2,39397.6
vit-eco,excepted_endpoints,0
vit-eco,exceptions,1
vit-eco,hold_slack_ns,0.001285
vit-eco,period_ns,1
vit-eco,power_mw,76.8048
vit-eco,setup_slack_ns,0.004627
vit-eco,synth_cells,84626
vit-eco,timed_endpoints,70011
vit-eco,wire_length_um,651491
