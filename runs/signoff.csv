name,figure,value
dmu,bench_cycles_per_pixel,11.0176
dmu,cell_area_um2,765867
dmu,core_area_um2,3.65659e+06
dmu,die_area_um2,3.77496e+06
dmu,excepted_endpoints,3588
dmu,exceptions,20
dmu,hold_slack_ns,0.019788
dmu,max_delays_ns,8.333
dmu,period_ns,8.333
dmu,power_mw,84.1208
dmu,setup_slack_ns,0.641887
dmu,synth_cells,34904
dmu,timed_endpoints,64124
dmu,wire_length_um,2.84864e+06
