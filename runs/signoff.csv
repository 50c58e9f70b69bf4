name,figure,value
torus_ingress,bench_cycles,4826
torus_ingress,bench_head_latency_granted,6
torus_ingress,bench_head_latency_owned,5
torus_ingress,bench_in_flits_per_cycle,1
torus_ingress,bench_out_flits_per_cycle,0.9952
torus_ingress,bench_stream_flits_per_cycle,1
torus_ingress,cell_area_um2,12314.9
torus_ingress,core_area_um2,31557.4
torus_ingress,die_area_um2,32596.4
torus_ingress,excepted_endpoints,0
torus_ingress,exceptions,2
torus_ingress,hold_slack_ns,0.004346
torus_ingress,period_ns,0.969697
torus_ingress,power_mw,120.407
torus_ingress,setup_slack_ns,0.010432
torus_ingress,synth_cells,85887
torus_ingress,throughput_gbps,262.733
torus_ingress,timed_endpoints,57620
torus_ingress,wire_length_um,542883
torus_ingress_eco,bench_cycles,4826
torus_ingress_eco,bench_head_latency_granted,6
torus_ingress_eco,bench_head_latency_owned,5
torus_ingress_eco,bench_in_flits_per_cycle,1
torus_ingress_eco,bench_out_flits_per_cycle,0.9952
torus_ingress_eco,bench_stream_flits_per_cycle,1
torus_ingress_eco,cell_area_um2,12314.9
torus_ingress_eco,core_area_um2,31557.4
torus_ingress_eco,die_area_um2,32596.4
torus_ingress_eco,excepted_endpoints,0
torus_ingress_eco,exceptions,2
torus_ingress_eco,hold_slack_ns,0.004346
torus_ingress_eco,period_ns,0.941176
torus_ingress_eco,power_mw,123.248
torus_ingress_eco,setup_slack_ns,0.010012
torus_ingress_eco,synth_cells,85887
torus_ingress_eco,throughput_gbps,270.695
torus_ingress_eco,timed_endpoints,57620
torus_ingress_eco,wire_length_um,542883
torus_ingress_wrap,bench_cycles,4826
torus_ingress_wrap,bench_head_latency_granted,6
torus_ingress_wrap,bench_head_latency_owned,5
torus_ingress_wrap,bench_in_flits_per_cycle,1
torus_ingress_wrap,bench_out_flits_per_cycle,0.9952
torus_ingress_wrap,bench_stream_flits_per_cycle,1
torus_ingress_wrap,cell_area_um2,12345.3
torus_ingress_wrap,core_area_um2,31557.4
torus_ingress_wrap,die_area_um2,32596.4
torus_ingress_wrap,excepted_endpoints,0
torus_ingress_wrap,exceptions,2
torus_ingress_wrap,hold_slack_ns,0.004408
torus_ingress_wrap,period_ns,0.941176
torus_ingress_wrap,power_mw,123.312
torus_ingress_wrap,setup_slack_ns,0.010412
torus_ingress_wrap,synth_cells,85801
torus_ingress_wrap,throughput_gbps,270.695
torus_ingress_wrap,timed_endpoints,57668
torus_ingress_wrap,wire_length_um,548559
