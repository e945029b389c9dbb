name,figure,value
ecs_slice,bench_cycles,5208
ecs_slice,bench_requests_per_cycle,8
ecs_slice,bench_response_latency_cycles,4
ecs_slice,bench_responses_per_cycle,8
ecs_slice,cell_area_um2,14234.8
ecs_slice,core_area_um2,31886
ecs_slice,die_area_um2,32154.6
ecs_slice,die_aspect,1.50591
ecs_slice,excepted_endpoints,3938
ecs_slice,exceptions,14
ecs_slice,hold_slack_ns,0.011083
ecs_slice,max_delays_ns,1
ecs_slice,period_ns,1
ecs_slice,power_mw,52.6692
ecs_slice,setup_slack_ns,0.012418
ecs_slice,synth_cells,85476
ecs_slice,timed_endpoints,60702
ecs_slice,wire_length_um,676068
ecs_slice_eco,bench_cycles,5489
ecs_slice_eco,bench_requests_per_cycle,8
ecs_slice_eco,bench_response_latency_cycles,4
ecs_slice_eco,bench_responses_per_cycle,8
ecs_slice_eco,bench_stale_counted,8
ecs_slice_eco,bench_stale_dropped,8
ecs_slice_eco,bench_stale_injected,8
ecs_slice_eco,bench_stale_limit,255
ecs_slice_eco,bench_stale_port_misses,0
ecs_slice_eco,cell_area_um2,14561.9
ecs_slice_eco,core_area_um2,31886
ecs_slice_eco,die_area_um2,32154.6
ecs_slice_eco,die_aspect,1.50591
ecs_slice_eco,excepted_endpoints,4226
ecs_slice_eco,exceptions,14
ecs_slice_eco,frozen_displaced_pct,0.00288024
ecs_slice_eco,frozen_moved_pct,0.00288024
ecs_slice_eco,hold_slack_ns,0.016134
ecs_slice_eco,max_delays_ns,1
ecs_slice_eco,nets_rerouted_pct,8.11577
ecs_slice_eco,period_ns,1
ecs_slice_eco,power_mw,51.5506
ecs_slice_eco,setup_slack_ns,0.012193
ecs_slice_eco,synth_cells,88030
ecs_slice_eco,timed_endpoints,61022
ecs_slice_eco,wire_growth_pct,5.03586
ecs_slice_eco,wire_length_um,710114
