name,figure,value
sector,bench_cycles,25724
sector,bench_singles_per_us,99.71
sector,cell_area_um2,608749
sector,core_area_um2,1.62066e+06
sector,die_area_um2,1.66695e+06
sector,excepted_endpoints,1630
sector,exceptions,8
sector,hold_slack_ns,0.072882
sector,max_delays_ns,8
sector,period_ns,10
sector,power_mw,22.8505
sector,setup_slack_ns,0.028022
sector,synth_cells,36767
sector,timed_endpoints,18980
sector,wire_length_um,3.55299e+06
