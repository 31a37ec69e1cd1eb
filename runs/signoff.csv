name,figure,value
xrf_chip,bench_event_cycles,8
xrf_chip,bench_retire_cycles,8194
xrf_chip,cell_area_um2,1.52909e+06
xrf_chip,core_area_um2,8.25298e+06
xrf_chip,die_area_um2,1.296e+07
xrf_chip,excepted_endpoints,2496
xrf_chip,exceptions,24
xrf_chip,hold_slack_ns,0.118965
xrf_chip,max_delays_ns,30
xrf_chip,period_ns,10
xrf_chip,power_mw,85.0745
xrf_chip,setup_slack_ns,1.66671
xrf_chip,synth_cells,68382
xrf_chip,timed_endpoints,180212
xrf_chip,wire_length_um,5.68591e+06
xrf_chip_eco,bench_event_cycles,8
xrf_chip_eco,bench_retire_cycles,8194
xrf_chip_eco,cell_area_um2,1.52909e+06
xrf_chip_eco,core_area_um2,8.25298e+06
xrf_chip_eco,die_area_um2,1.296e+07
xrf_chip_eco,excepted_endpoints,2496
xrf_chip_eco,exceptions,24
xrf_chip_eco,hold_slack_ns,0.118965
xrf_chip_eco,max_delays_ns,30
xrf_chip_eco,period_ns,10
xrf_chip_eco,power_mw,85.0747
xrf_chip_eco,setup_slack_ns,1.66672
xrf_chip_eco,synth_cells,68242
xrf_chip_eco,timed_endpoints,180212
xrf_chip_eco,wire_length_um,5.68742e+06
