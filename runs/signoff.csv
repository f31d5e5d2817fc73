name,figure,value
msp,bench_stamp_rate_pct,100
msp,bench_unsplit_resolve_cycles,128
msp,cell_area_um2,6705.17
msp,core_area_um2,18540.1
msp,die_area_um2,19141.4
msp,excepted_endpoints,16210
msp,exceptions,21
msp,hold_slack_ns,0.008133
msp,max_delays_ns,1
msp,period_ns,1.111
msp,power_mw,80.1866
msp,setup_slack_ns,0.002799
msp,synth_cells,42149
msp,timed_endpoints,43815
msp,wire_length_um,380928
msp_eco,bench_stamp_rate_pct,100
msp_eco,bench_unsplit_resolve_cycles,128
msp_eco,cell_area_um2,6721.53
msp_eco,core_area_um2,18540.1
msp_eco,die_area_um2,19141.4
msp_eco,excepted_endpoints,16250
msp_eco,exceptions,21
msp_eco,hold_slack_ns,0.007934
msp_eco,max_delays_ns,1
msp_eco,period_ns,1.111
msp_eco,power_mw,80.1811
msp_eco,setup_slack_ns,0.007532
msp_eco,synth_cells,42779
msp_eco,timed_endpoints,43875
msp_eco,wire_length_um,381187
