name,figure,value
ecs_slice,bench_cycles,5208
ecs_slice,bench_requests_per_cycle,8
ecs_slice,bench_response_latency_cycles,4
ecs_slice,bench_responses_per_cycle,8
ecs_slice,cell_area_um2,14201
ecs_slice,core_area_um2,31886
ecs_slice,die_area_um2,32154.6
ecs_slice,die_aspect,1.50591
ecs_slice,excepted_endpoints,3934
ecs_slice,exceptions,14
ecs_slice,hold_slack_ns,0.01463
ecs_slice,max_delays_ns,1
ecs_slice,period_ns,1
ecs_slice,power_mw,51.7535
ecs_slice,setup_slack_ns,0.015394
ecs_slice,synth_cells,85281
ecs_slice,timed_endpoints,60674
ecs_slice,wire_length_um,667833
