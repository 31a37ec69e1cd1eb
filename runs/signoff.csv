name,figure,value
xrf_chip,bench_event_cycles,8
xrf_chip,bench_retire_cycles,8194
xrf_chip,cell_area_um2,1.49951e+06
xrf_chip,core_area_um2,8.25298e+06
xrf_chip,die_area_um2,1.296e+07
xrf_chip,excepted_endpoints,2496
xrf_chip,exceptions,24
xrf_chip,hold_slack_ns,0.12247
xrf_chip,max_delays_ns,30
xrf_chip,period_ns,10
xrf_chip,power_mw,83.5953
xrf_chip,setup_slack_ns,1.40465
xrf_chip,synth_cells,68382
xrf_chip,timed_endpoints,180218
xrf_chip,wire_length_um,5.64928e+06
