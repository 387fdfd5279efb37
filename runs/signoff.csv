name,figure,value
bfn_engine,bench_frame_cycles,64
bfn_engine,bench_workload_from_ns,94848
bfn_engine,bench_workload_to_ns,198720
bfn_engine,cell_area_um2,4033.5
bfn_engine,core_area_um2,91209.6
bfn_engine,die_area_um2,92607.7
bfn_engine,excepted_endpoints,224
bfn_engine,exceptions,17
bfn_engine,hold_slack_ns,0.000888
bfn_engine,max_delays_ns,1
bfn_engine,period_ns,1
bfn_engine,power_mw,161.47
bfn_engine,setup_slack_ns,0.011406
bfn_engine,synth_cells,21643
bfn_engine,timed_endpoints,32096
bfn_engine,wire_length_um,477510
bfn_tile,bench_frame_cycles,64
bfn_tile,bench_workload_from_ns,94848
bfn_tile,bench_workload_to_ns,198720
bfn_tile,cell_area_um2,2379.57
bfn_tile,core_area_um2,4140.95
bfn_tile,die_area_um2,4429.52
bfn_tile,excepted_endpoints,0
bfn_tile,exceptions,1
bfn_tile,hold_slack_ns,0.009779
bfn_tile,period_ns,1
bfn_tile,power_mw,8.35514
bfn_tile,setup_slack_ns,0.019358
bfn_tile,synth_cells,18064
bfn_tile,timed_endpoints,3180
bfn_tile,wire_length_um,79044.6
