name,figure,value
tile,bench_delivered_pct,100
tile,bench_offered_load_pct,100
tile,cell_area_um2,10091.1
tile,core_area_um2,28897.3
tile,die_area_um2,29651.5
tile,excepted_endpoints,328
tile,exceptions,8
tile,hold_slack_ns,0.005632
tile,max_delays_ns,10.8533
tile,period_ns,0.8533
tile,power_mw,30.0908
tile,setup_slack_ns,0.049232
tile,synth_cells,54434
tile,timed_endpoints,53128
tile,wire_length_um,479636
top,bench_delivered_pct,100
top,bench_offered_load_pct,100
top,cell_area_um2,6562.27
top,core_area_um2,280320
top,die_area_um2,282902
top,excepted_endpoints,108
top,exceptions,6
top,hold_slack_ns,0.004635
top,max_delays_ns,10.8533
top,period_ns,0.8533
top,power_mw,252.759
top,setup_slack_ns,0.005999
top,synth_cells,22901
top,timed_endpoints,44316
top,wire_length_um,842811
