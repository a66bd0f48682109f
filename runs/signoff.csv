name,figure,value
xbar,aspect_ratio,1
xbar,bench_head_latency_cycles,6
xbar,bench_port_throughput_pct,100
xbar,cell_area_um2,9193.62
xbar,core_area_um2,24863
xbar,die_area_um2,26244
xbar,excepted_endpoints,15344
xbar,exceptions,9
xbar,hold_slack_ns,0.00498
xbar,max_delays_ns,1
xbar,period_ns,1.06666
xbar,power_mw,60.9492
xbar,setup_slack_ns,0.012812
xbar,synth_cells,50601
xbar,timed_endpoints,64298
xbar,wire_length_um,528867
