name,figure,value
tile,bench_delivered_pct,100
tile,bench_offered_load_pct,100
tile,cell_area_um2,10798.6
tile,core_area_um2,28897.3
tile,die_area_um2,29651.5
tile,excepted_endpoints,520
tile,exceptions,8
tile,hold_slack_ns,0.007764
tile,max_delays_ns,10.8533
tile,period_ns,0.8533
tile,power_mw,31.0892
tile,setup_slack_ns,0.048679
tile,synth_cells,60781
tile,timed_endpoints,55718
tile,wire_length_um,514118
top,bench_delivered_pct,100
top,bench_offered_load_pct,100
top,cell_area_um2,6777.06
top,core_area_um2,280320
top,die_area_um2,282902
top,excepted_endpoints,108
top,exceptions,6
top,hold_slack_ns,0.008066
top,max_delays_ns,10.8533
top,period_ns,0.8533
top,power_mw,262.355
top,setup_slack_ns,0.004282
top,synth_cells,22925
top,timed_endpoints,44328
top,wire_length_um,837946
