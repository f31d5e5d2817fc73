name,figure,value
msp,bench_stamp_rate_pct,100
msp,bench_unsplit_resolve_cycles,128
msp,cell_area_um2,6643.17
msp,core_area_um2,18540.1
msp,die_area_um2,19141.4
msp,excepted_endpoints,374
msp,exceptions,25
msp,hold_slack_ns,0.003458
msp,max_delays_ns,1
msp,period_ns,1.111
msp,power_mw,80.2839
msp,setup_slack_ns,0.013662
msp,synth_cells,42446
msp,timed_endpoints,35790
msp,wire_length_um,379872
