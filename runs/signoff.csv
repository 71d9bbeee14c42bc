name,figure,value
gastropod_rfi,beam_latency_spread,0
gastropod_rfi,bench_band_mhz,472
gastropod_rfi,bench_beam_latency_max,5
gastropod_rfi,bench_beam_latency_min,5
gastropod_rfi,bench_vis_mhz,118
gastropod_rfi,cell_area_um2,674764
gastropod_rfi,core_area_um2,8.7953e+06
gastropod_rfi,die_area_um2,8.92109e+06
gastropod_rfi,die_aspect,2
gastropod_rfi,excepted_endpoints,68
gastropod_rfi,exceptions,6
gastropod_rfi,hold_slack_ns,0.060326
gastropod_rfi,max_delays_ns,8.474
gastropod_rfi,period_ns,8.474
gastropod_rfi,power_mw,97.3554
gastropod_rfi,setup_slack_ns,0.402713
gastropod_rfi,synth_cells,42251
gastropod_rfi,timed_endpoints,21521
gastropod_rfi,top_power_mw,37.003
gastropod_rfi,wire_length_um,3.18881e+06
gastropod_rfi_eco,beam_latency_spread,0
gastropod_rfi_eco,bench_band_mhz,472
gastropod_rfi_eco,bench_beam_latency_max,5
gastropod_rfi_eco,bench_beam_latency_min,5
gastropod_rfi_eco,bench_vis_mhz,118
gastropod_rfi_eco,cell_area_um2,647868
gastropod_rfi_eco,core_area_um2,8.7953e+06
gastropod_rfi_eco,die_area_um2,8.92109e+06
gastropod_rfi_eco,die_aspect,2
gastropod_rfi_eco,excepted_endpoints,68
gastropod_rfi_eco,exceptions,6
gastropod_rfi_eco,hold_slack_ns,0.062293
gastropod_rfi_eco,max_delays_ns,8.474
gastropod_rfi_eco,period_ns,8.474
gastropod_rfi_eco,power_mw,95.8488
gastropod_rfi_eco,setup_slack_ns,0.358803
gastropod_rfi_eco,synth_cells,40832
gastropod_rfi_eco,timed_endpoints,20521
gastropod_rfi_eco,top_power_mw,35.4964
gastropod_rfi_eco,wire_length_um,3.05824e+06
rfi_partition,bench_band_mhz,472
rfi_partition,bench_beam_latency_max,5
rfi_partition,bench_beam_latency_min,5
rfi_partition,bench_vis_mhz,118
rfi_partition,cell_area_um2,324304
rfi_partition,core_area_um2,1.70046e+06
rfi_partition,die_area_um2,1.73159e+06
rfi_partition,excepted_endpoints,8
rfi_partition,exceptions,6
rfi_partition,hold_slack_ns,0.094183
rfi_partition,max_delays_ns,8.474
rfi_partition,period_ns,8.474
rfi_partition,power_mw,15.0876
rfi_partition,setup_slack_ns,0.257081
rfi_partition,synth_cells,16222
rfi_partition,timed_endpoints,10174
rfi_partition,wire_length_um,1.21767e+06
