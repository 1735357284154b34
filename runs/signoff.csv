name,figure,value
tgx_port,bench_link_beats_per_kcycle,1000
tgx_port,cell_area_um2,3808.68
tgx_port,core_area_um2,7117.37
tgx_port,die_area_um2,7382.85
tgx_port,excepted_endpoints,4952
tgx_port,exceptions,16
tgx_port,hold_slack_ns,0.008535
tgx_port,max_delays_ns,1.25
tgx_port,period_ns,1.25
tgx_port,power_mw,1.73126
tgx_port,setup_slack_ns,0.102198
tgx_port,synth_cells,23612
tgx_port,timed_endpoints,19752
tgx_port,wire_length_um,115170
weta_tgx,bench_link_beats_per_kcycle,1000
weta_tgx,cell_area_um2,6304.57
weta_tgx,core_area_um2,147670
weta_tgx,die_area_um2,149239
weta_tgx,excepted_endpoints,484
weta_tgx,exceptions,26
weta_tgx,hold_slack_ns,-0.045273
weta_tgx,max_delays_ns,1.25
weta_tgx,period_ns,1.25
weta_tgx,power_mw,46.5059
weta_tgx,setup_slack_ns,-0.102073
weta_tgx,synth_cells,31531
weta_tgx,timed_endpoints,40819
weta_tgx,wire_length_um,1.46894e+06
