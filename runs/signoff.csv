name,figure,value
tile,bench_delivered_pct,100
tile,bench_offered_load_pct,100
tile,cell_area_um2,10052.3
tile,core_area_um2,28897.3
tile,die_area_um2,29651.5
tile,excepted_endpoints,328
tile,exceptions,8
tile,hold_slack_ns,0.007522
tile,max_delays_ns,10.8533
tile,period_ns,0.8533
tile,power_mw,47.6422
tile,setup_slack_ns,0.013257
tile,synth_cells,54689
tile,timed_endpoints,53128
tile,wire_length_um,481403
