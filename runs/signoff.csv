name,figure,value
vlt,bench_cycles,10500
vlt,bench_rate_gdps,1.0604
vlt,cell_area_um2,6248.2
vlt,core_area_um2,30464.5
vlt,die_area_um2,30583.9
vlt,excepted_endpoints,24
vlt,exceptions,10
vlt,hold_slack_ns,0.006296
vlt,max_delays_ns,2.829
vlt,period_ns,0.943
vlt,power_mw,109.839
vlt,setup_slack_ns,0.030237
vlt,synth_cells,35706
vlt,timed_endpoints,34674
vlt,wire_length_um,464243
vlt_eco,bench_cycles,10500
vlt_eco,bench_rate_gdps,1.0604
vlt_eco,cell_area_um2,6249.41
vlt_eco,core_area_um2,30464.5
vlt_eco,die_area_um2,30583.9
vlt_eco,eco_changed_pct,0.124003
vlt_eco,excepted_endpoints,24
vlt_eco,exceptions,10
vlt_eco,hold_slack_ns,0.004699
vlt_eco,max_delays_ns,2.829
vlt_eco,period_ns,0.943
vlt_eco,power_mw,110.112
vlt_eco,setup_slack_ns,0.009315
vlt_eco,synth_cells,35706
vlt_eco,timed_endpoints,34674
vlt_eco,wire_length_um,464321
vlt_meco,bench_cycles,10500
vlt_meco,bench_rate_gdps,1.0604
vlt_meco,cell_area_um2,6241.54
vlt_meco,core_area_um2,30464.5
vlt_meco,die_area_um2,30583.9
vlt_meco,excepted_endpoints,24
vlt_meco,exceptions,10
vlt_meco,hold_slack_ns,0.004718
vlt_meco,max_delays_ns,2.829
vlt_meco,period_ns,0.943
vlt_meco,power_mw,110.138
vlt_meco,setup_slack_ns,0.010175
vlt_meco,synth_cells,35793
vlt_meco,timed_endpoints,34670
vlt_meco,wire_length_um,458788
