name,figure,value
rfi_partition,bench_band_mhz,472
rfi_partition,bench_beam_latency_max,5
rfi_partition,bench_beam_latency_min,5
rfi_partition,bench_vis_mhz,118
rfi_partition,cell_area_um2,342292
rfi_partition,core_area_um2,1.70046e+06
rfi_partition,die_area_um2,1.73159e+06
rfi_partition,excepted_endpoints,8
rfi_partition,exceptions,6
rfi_partition,hold_slack_ns,0.061683
rfi_partition,max_delays_ns,8.474
rfi_partition,period_ns,8.474
rfi_partition,power_mw,23.9472
rfi_partition,setup_slack_ns,0.004518
rfi_partition,synth_cells,16103
rfi_partition,timed_endpoints,10159
rfi_partition,wire_length_um,1.22413e+06
