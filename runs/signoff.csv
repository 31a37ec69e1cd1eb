name,figure,value
xrf_chip,bench_event_cycles,8
xrf_chip,bench_retire_cycles,8194
xrf_chip,cell_area_um2,1.60446e+06
xrf_chip,core_area_um2,8.25298e+06
xrf_chip,die_area_um2,1.296e+07
xrf_chip,excepted_endpoints,2496
xrf_chip,exceptions,24
xrf_chip,hold_slack_ns,0.088717
xrf_chip,max_delays_ns,30
xrf_chip,period_ns,10
xrf_chip,power_mw,86.893
xrf_chip,setup_slack_ns,2.07133
xrf_chip,synth_cells,71479
xrf_chip,timed_endpoints,186478
xrf_chip,wire_length_um,6.0808e+06
xrf_chip_125,bench_event_cycles,10
xrf_chip_125,bench_retire_cycles,8194
xrf_chip_125,cell_area_um2,1.60446e+06
xrf_chip_125,core_area_um2,8.25298e+06
xrf_chip_125,die_area_um2,1.296e+07
xrf_chip_125,excepted_endpoints,2496
xrf_chip_125,exceptions,24
xrf_chip_125,hold_slack_ns,0.088717
xrf_chip_125,max_delays_ns,28
xrf_chip_125,period_ns,8
xrf_chip_125,power_mw,105.162
xrf_chip_125,retire_time_ns,65552
xrf_chip_125,setup_slack_ns,0.138723
xrf_chip_125,synth_cells,71479
xrf_chip_125,timed_endpoints,186478
xrf_chip_125,wire_length_um,6.0808e+06
xrf_chip_eco,bench_event_cycles,8
xrf_chip_eco,bench_retire_cycles,8194
xrf_chip_eco,cell_area_um2,1.54014e+06
xrf_chip_eco,core_area_um2,8.25298e+06
xrf_chip_eco,die_area_um2,1.296e+07
xrf_chip_eco,excepted_endpoints,2496
xrf_chip_eco,exceptions,24
xrf_chip_eco,hold_slack_ns,0.100651
xrf_chip_eco,max_delays_ns,30
xrf_chip_eco,period_ns,10
xrf_chip_eco,power_mw,84.4159
xrf_chip_eco,setup_slack_ns,2.13236
xrf_chip_eco,synth_cells,69097
xrf_chip_eco,timed_endpoints,180212
xrf_chip_eco,wire_length_um,5.62488e+06
xrf_chip_eco_125,bench_event_cycles,10
xrf_chip_eco_125,bench_retire_cycles,8194
xrf_chip_eco_125,cell_area_um2,1.54014e+06
xrf_chip_eco_125,core_area_um2,8.25298e+06
xrf_chip_eco_125,die_area_um2,1.296e+07
xrf_chip_eco_125,excepted_endpoints,2496
xrf_chip_eco_125,exceptions,24
xrf_chip_eco_125,hold_slack_ns,0.100651
xrf_chip_eco_125,max_delays_ns,28
xrf_chip_eco_125,period_ns,8
xrf_chip_eco_125,power_mw,102.02
xrf_chip_eco_125,retire_time_ns,65552
xrf_chip_eco_125,setup_slack_ns,0.192359
xrf_chip_eco_125,synth_cells,69097
xrf_chip_eco_125,timed_endpoints,180212
xrf_chip_eco_125,wire_length_um,5.62488e+06
