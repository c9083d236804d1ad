name,figure,value
dmu,bench_cycles_per_pixel,11.0176
dmu,cell_area_um2,768128
dmu,core_area_um2,3.65417e+06
dmu,die_area_um2,3.7725e+06
dmu,die_aspect,1.29232
dmu,excepted_endpoints,3580
dmu,exceptions,20
dmu,hold_slack_ns,0.083446
dmu,max_delays_ns,8.333
dmu,period_ns,8.333
dmu,power_mw,85.278
dmu,setup_slack_ns,0.557137
dmu,synth_cells,34520
dmu,timed_endpoints,64195
dmu,wire_length_um,2.91636e+06
dmu16,bench_cycles_per_pixel,8.0176
dmu16,cell_area_um2,829845
dmu16,core_area_um2,3.76071e+06
dmu16,die_area_um2,3.88075e+06
dmu16,die_aspect,1.29479
dmu16,excepted_endpoints,3516
dmu16,exceptions,20
dmu16,hold_slack_ns,0.06392
dmu16,max_delays_ns,8.333
dmu16,period_ns,8.333
dmu16,power_mw,91.1071
dmu16,setup_slack_ns,0.433348
dmu16,synth_cells,38336
dmu16,timed_endpoints,68333
dmu16,wire_length_um,3.18178e+06
dmu16_regfix,bench_cycles_per_pixel,8.0176
dmu16_regfix,cell_area_um2,874686
dmu16_regfix,core_area_um2,3.76071e+06
dmu16_regfix,die_area_um2,3.88075e+06
dmu16_regfix,die_aspect,1.29479
dmu16_regfix,excepted_endpoints,3596
dmu16_regfix,exceptions,20
dmu16_regfix,hold_slack_ns,0.064204
dmu16_regfix,max_delays_ns,8.333
dmu16_regfix,period_ns,8.333
dmu16_regfix,power_mw,91.2511
dmu16_regfix,setup_slack_ns,0.433582
dmu16_regfix,synth_cells,38922
dmu16_regfix,timed_endpoints,68685
dmu16_regfix,wire_length_um,3.22903e+06
dmu16_score_min,bench_cycles_per_pixel,8.0176
dmu16_score_min,cell_area_um2,833381
dmu16_score_min,core_area_um2,3.76071e+06
dmu16_score_min,die_area_um2,3.88075e+06
dmu16_score_min,die_aspect,1.29479
dmu16_score_min,excepted_endpoints,3584
dmu16_score_min,exceptions,20
dmu16_score_min,hold_slack_ns,0.064053
dmu16_score_min,max_delays_ns,8.333
dmu16_score_min,period_ns,8.333
dmu16_score_min,power_mw,91.2292
dmu16_score_min,setup_slack_ns,0.433294
dmu16_score_min,synth_cells,38924
dmu16_score_min,timed_endpoints,68677
dmu16_score_min,wire_length_um,3.19909e+06
dmu16_spares,bench_cycles_per_pixel,8.0176
dmu16_spares,cell_area_um2,874595
dmu16_spares,core_area_um2,3.76071e+06
dmu16_spares,die_area_um2,3.88075e+06
dmu16_spares,die_aspect,1.29479
dmu16_spares,excepted_endpoints,3584
dmu16_spares,exceptions,20
dmu16_spares,hold_slack_ns,0.064142
dmu16_spares,max_delays_ns,8.333
dmu16_spares,period_ns,8.333
dmu16_spares,power_mw,91.2483
dmu16_spares,setup_slack_ns,0.433581
dmu16_spares,synth_cells,38924
dmu16_spares,timed_endpoints,68677
dmu16_spares,wire_length_um,3.22886e+06
dmu_regfix,bench_cycles_per_pixel,11.0176
dmu_regfix,cell_area_um2,768224
dmu_regfix,core_area_um2,3.65417e+06
dmu_regfix,die_area_um2,3.7725e+06
dmu_regfix,die_aspect,1.29232
dmu_regfix,excepted_endpoints,3592
dmu_regfix,exceptions,20
dmu_regfix,hold_slack_ns,0.083446
dmu_regfix,max_delays_ns,8.333
dmu_regfix,period_ns,8.333
dmu_regfix,power_mw,85.2814
dmu_regfix,setup_slack_ns,0.557137
dmu_regfix,synth_cells,35046
dmu_regfix,timed_endpoints,64203
dmu_regfix,wire_length_um,2.9165e+06
