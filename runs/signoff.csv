name,figure,value
mvu_stripe,bench_cycles_per_pixel,2
mvu_stripe,bench_latency_cycles,9600
mvu_stripe,cell_area_um2,833225
mvu_stripe,core_area_um2,2.80187e+06
mvu_stripe,die_area_um2,2.87417e+06
mvu_stripe,excepted_endpoints,0
mvu_stripe,exceptions,4
mvu_stripe,hold_slack_ns,0.052029
mvu_stripe,period_ns,8.474
mvu_stripe,power_mw,41.2501
mvu_stripe,setup_slack_ns,0.428767
mvu_stripe,synth_cells,26773
mvu_stripe,timed_endpoints,36995
mvu_stripe,wire_length_um,2.99281e+06
mvu_top,bench_cycles_per_pixel,2
mvu_top,bench_latency_cycles,9600
mvu_top,cell_area_um2,232007
mvu_top,core_area_um2,1.25728e+07
mvu_top,die_area_um2,1.29314e+07
mvu_top,excepted_endpoints,4438
mvu_top,exceptions,20
mvu_top,hold_slack_ns,0.092772
mvu_top,max_delays_ns,48.474
mvu_top,period_ns,8.474
mvu_top,power_mw,174.563
mvu_top,setup_slack_ns,1.80618
mvu_top,synth_cells,7179
mvu_top,timed_endpoints,13910
mvu_top,wire_length_um,1.40942e+06
