name,figure,value
xbar,aspect_ratio,1
xbar,bench_head_latency_cycles,6
xbar,bench_port_throughput_pct,100
xbar,cell_area_um2,9177.56
xbar,core_area_um2,24863
xbar,die_area_um2,26244
xbar,excepted_endpoints,3084
xbar,exceptions,10
xbar,hold_slack_ns,0.00501
xbar,max_delays_ns,1
xbar,period_ns,1.06666
xbar,power_mw,60.9401
xbar,setup_slack_ns,0.015991
xbar,synth_cells,50481
xbar,timed_endpoints,52038
xbar,wire_length_um,529284
