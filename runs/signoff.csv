name,figure,value
caryatid_lb,bench_window_rate_pct,100
caryatid_lb,cell_area_um2,5531.1
caryatid_lb,core_area_um2,197425
caryatid_lb,die_area_um2,199402
caryatid_lb,excepted_endpoints,95
caryatid_lb,exceptions,20
caryatid_lb,hold_slack_ns,0.004629
caryatid_lb,max_delays_ns,0.8889
caryatid_lb,period_ns,0.8889
caryatid_lb,power_mw,295.111
caryatid_lb,setup_slack_ns,0.009744
caryatid_lb,synth_cells,32895
caryatid_lb,timed_endpoints,44476
caryatid_lb,wire_length_um,1.21943e+06
lb_port,bench_window_rate_pct,100
lb_port,cell_area_um2,3570.69
lb_port,core_area_um2,4933.87
lb_port,die_area_um2,5243.08
lb_port,excepted_endpoints,300
lb_port,exceptions,12
lb_port,hold_slack_ns,0.010328
lb_port,max_delays_ns,0.8889
lb_port,period_ns,0.8889
lb_port,power_mw,6.72935
lb_port,setup_slack_ns,0.036695
lb_port,synth_cells,18029
lb_port,timed_endpoints,27882
lb_port,wire_length_um,96957.2
