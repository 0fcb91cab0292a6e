name,figure,value
coincidence_processor,bench_cycles,25724
coincidence_processor,bench_singles_per_us,99.71
coincidence_processor,cell_area_um2,1.04445e+06
coincidence_processor,core_area_um2,1.16e+07
coincidence_processor,die_area_um2,1.17495e+07
coincidence_processor,excepted_endpoints,16
coincidence_processor,exceptions,6
coincidence_processor,hold_slack_ns,0.062657
coincidence_processor,max_delays_ns,8
coincidence_processor,period_ns,10
coincidence_processor,power_mw,125.411
coincidence_processor,setup_slack_ns,0.815386
coincidence_processor,synth_cells,43508
coincidence_processor,timed_endpoints,51508
coincidence_processor,wire_length_um,6.76265e+06
coincidence_processor_eco1,bench_cycles,25724
coincidence_processor_eco1,bench_singles_per_us,99.71
coincidence_processor_eco1,cell_area_um2,1.03986e+06
coincidence_processor_eco1,core_area_um2,1.17263e+07
coincidence_processor_eco1,die_area_um2,1.18766e+07
coincidence_processor_eco1,excepted_endpoints,16
coincidence_processor_eco1,exceptions,6
coincidence_processor_eco1,hold_slack_ns,0.098803
coincidence_processor_eco1,max_delays_ns,8
coincidence_processor_eco1,period_ns,10
coincidence_processor_eco1,power_mw,157.214
coincidence_processor_eco1,setup_slack_ns,0.595118
coincidence_processor_eco1,synth_cells,43532
coincidence_processor_eco1,timed_endpoints,51477
coincidence_processor_eco1,wire_length_um,6.85808e+06
coincidence_processor_end_bins,bench_cycles,25724
coincidence_processor_end_bins,bench_singles_per_us,99.71
coincidence_processor_end_bins,cell_area_um2,1.04317e+06
coincidence_processor_end_bins,core_area_um2,1.16e+07
coincidence_processor_end_bins,die_area_um2,1.17495e+07
coincidence_processor_end_bins,excepted_endpoints,16
coincidence_processor_end_bins,exceptions,6
coincidence_processor_end_bins,hold_slack_ns,0.077826
coincidence_processor_end_bins,max_delays_ns,8
coincidence_processor_end_bins,period_ns,10
coincidence_processor_end_bins,power_mw,127.844
coincidence_processor_end_bins,setup_slack_ns,0.653188
coincidence_processor_end_bins,synth_cells,43583
coincidence_processor_end_bins,timed_endpoints,51486
coincidence_processor_end_bins,wire_length_um,6.58521e+06
coincidence_processor_row,bench_cycles,25724
coincidence_processor_row,bench_singles_per_us,99.71
coincidence_processor_row,cell_area_um2,1.06124e+06
coincidence_processor_row,core_area_um2,1.24354e+07
coincidence_processor_row,die_area_um2,1.25908e+07
coincidence_processor_row,excepted_endpoints,16
coincidence_processor_row,exceptions,6
coincidence_processor_row,hold_slack_ns,0.094992
coincidence_processor_row,max_delays_ns,8
coincidence_processor_row,period_ns,10
coincidence_processor_row,power_mw,125.805
coincidence_processor_row,setup_slack_ns,1.40764
coincidence_processor_row,synth_cells,43508
coincidence_processor_row,timed_endpoints,51508
coincidence_processor_row,wire_length_um,7.46637e+06
sector,bench_cycles,25724
sector,bench_singles_per_us,99.71
sector,cell_area_um2,611890
sector,core_area_um2,1.58982e+06
sector,die_area_um2,1.63569e+06
sector,excepted_endpoints,1638
sector,exceptions,8
sector,hold_slack_ns,0.088023
sector,max_delays_ns,8
sector,period_ns,10
sector,power_mw,15.9355
sector,setup_slack_ns,0.439973
sector,synth_cells,35728
sector,timed_endpoints,19180
sector,wire_length_um,3.43226e+06
sector_row,bench_cycles,25724
sector_row,bench_singles_per_us,99.71
sector_row,cell_area_um2,600423
sector_row,core_area_um2,1.58813e+06
sector_row,die_area_um2,1.62802e+06
sector_row,excepted_endpoints,1638
sector_row,exceptions,8
sector_row,hold_slack_ns,0.0762
sector_row,max_delays_ns,8
sector_row,period_ns,10
sector_row,power_mw,15.8351
sector_row,setup_slack_ns,0.423007
sector_row,synth_cells,35728
sector_row,timed_endpoints,19180
sector_row,wire_length_um,3.13886e+06
