name,figure,value
mlat_chip,bench_dropped_samples,0
mlat_chip,bench_redecode_cycles,374
mlat_chip,bench_slot_drops,0
mlat_chip,cell_area_um2,1.60296e+06
mlat_chip,core_area_um2,6.00916e+06
mlat_chip,die_area_um2,9.78438e+06
mlat_chip,excepted_endpoints,58880
mlat_chip,exceptions,13
mlat_chip,hold_slack_ns,0.098211
mlat_chip,max_delays_ns,8.5
mlat_chip,multicycles,3
mlat_chip,period_ns,8.511
mlat_chip,power_mw,77.9176
mlat_chip,setup_slack_ns,1.24883
mlat_chip,synth_cells,76978
mlat_chip,timed_endpoints,174716
mlat_chip,wire_length_um,4.98003e+06
mlat_chip_eco,bench_dropped_samples,0
mlat_chip_eco,bench_redecode_cycles,374
mlat_chip_eco,bench_slot_drops,0
mlat_chip_eco,cell_area_um2,1.60296e+06
mlat_chip_eco,core_area_um2,6.00916e+06
mlat_chip_eco,die_area_um2,9.78438e+06
mlat_chip_eco,excepted_endpoints,58888
mlat_chip_eco,exceptions,13
mlat_chip_eco,hold_slack_ns,0.098201
mlat_chip_eco,max_delays_ns,8.5
mlat_chip_eco,multicycles,3
mlat_chip_eco,period_ns,8.511
mlat_chip_eco,power_mw,77.9189
mlat_chip_eco,setup_slack_ns,1.24864
mlat_chip_eco,synth_cells,79489
mlat_chip_eco,timed_endpoints,174724
mlat_chip_eco,wire_length_um,4.98475e+06
