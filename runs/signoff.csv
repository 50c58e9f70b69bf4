name,figure,value
torus_ingress,bench_cycles,4844
torus_ingress,bench_head_latency_granted,6
torus_ingress,bench_head_latency_owned,5
torus_ingress,bench_in_flits_per_cycle,1
torus_ingress,bench_out_flits_per_cycle,0.9938
torus_ingress,bench_stream_flits_per_cycle,1
torus_ingress,cell_area_um2,12160.3
torus_ingress,core_area_um2,31557.4
torus_ingress,die_area_um2,32596.4
torus_ingress,excepted_endpoints,0
torus_ingress,exceptions,2
torus_ingress,hold_slack_ns,0.006858
torus_ingress,period_ns,0.969697
torus_ingress,power_mw,119.303
torus_ingress,setup_slack_ns,0.011752
torus_ingress,synth_cells,84396
torus_ingress,throughput_gbps,262.363
torus_ingress,timed_endpoints,55648
torus_ingress,wire_length_um,574109
