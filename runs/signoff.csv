name,figure,value
lb_port,bench_window_rate_pct,100
lb_port,cell_area_um2,3592.03
lb_port,core_area_um2,4933.87
lb_port,die_area_um2,5243.08
lb_port,excepted_endpoints,300
lb_port,exceptions,12
lb_port,hold_slack_ns,0.009962
lb_port,max_delays_ns,0.8889
lb_port,period_ns,0.8889
lb_port,power_mw,6.89943
lb_port,setup_slack_ns,0.02128
lb_port,synth_cells,18029
lb_port,timed_endpoints,27882
lb_port,wire_length_um,98174.8
