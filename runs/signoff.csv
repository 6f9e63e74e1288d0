name,figure,value
mvu_stripe,bench_cycles_per_pixel,2
mvu_stripe,bench_latency_cycles,9600
mvu_stripe,cell_area_um2,834263
mvu_stripe,core_area_um2,2.87503e+06
mvu_stripe,die_area_um2,2.94826e+06
mvu_stripe,excepted_endpoints,0
mvu_stripe,exceptions,4
mvu_stripe,hold_slack_ns,0.099553
mvu_stripe,period_ns,8.474
mvu_stripe,power_mw,40.4423
mvu_stripe,setup_slack_ns,0.159289
mvu_stripe,synth_cells,26497
mvu_stripe,timed_endpoints,36877
mvu_stripe,wire_length_um,3.18858e+06
