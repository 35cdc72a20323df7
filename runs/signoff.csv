name,figure,value
tile,bench_delivered_pct,100
tile,bench_offered_load_pct,100
tile,cell_area_um2,10804.9
tile,core_area_um2,30404.2
tile,die_area_um2,31177.8
tile,excepted_endpoints,560
tile,exceptions,8
tile,hold_slack_ns,0.006532
tile,max_delays_ns,10.8533
tile,period_ns,0.8533
tile,power_mw,31.1216
tile,setup_slack_ns,0.048827
tile,synth_cells,60851
tile,timed_endpoints,55826
tile,wire_length_um,517659
top,bench_delivered_pct,100
top,bench_offered_load_pct,100
top,cell_area_um2,6888.69
top,core_area_um2,293572
top,die_area_um2,296216
top,excepted_endpoints,108
top,exceptions,6
top,hold_slack_ns,0.007541
top,max_delays_ns,10.8533
top,period_ns,0.8533
top,power_mw,262.369
top,setup_slack_ns,0.028861
top,synth_cells,22923
top,timed_endpoints,44328
top,wire_length_um,862150
