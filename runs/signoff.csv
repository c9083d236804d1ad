name,figure,value
dmu,bench_cycles_per_pixel,11.0176
dmu,cell_area_um2,767858
dmu,core_area_um2,3.65417e+06
dmu,die_area_um2,3.7725e+06
dmu,die_aspect,1.29232
dmu,excepted_endpoints,3580
dmu,exceptions,20
dmu,hold_slack_ns,0.05164
dmu,max_delays_ns,8.333
dmu,period_ns,8.333
dmu,power_mw,85.2811
dmu,setup_slack_ns,0.57257
dmu,synth_cells,34520
dmu,timed_endpoints,64195
dmu,wire_length_um,2.91598e+06
