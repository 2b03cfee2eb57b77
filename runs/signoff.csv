name,figure,value
vlt,bench_cycles,10500
vlt,bench_rate_gdps,1.0604
vlt,cell_area_um2,6240.79
vlt,core_area_um2,30464.5
vlt,die_area_um2,30583.9
vlt,excepted_endpoints,24
vlt,exceptions,10
vlt,hold_slack_ns,0.005021
vlt,max_delays_ns,2.829
vlt,period_ns,0.943
vlt,power_mw,109.753
vlt,setup_slack_ns,0.024025
vlt,synth_cells,35657
vlt,timed_endpoints,34670
vlt,wire_length_um,457772
vlt_eco,bench_cycles,10500
vlt_eco,bench_rate_gdps,1.0604
vlt_eco,cell_area_um2,6241.54
vlt_eco,core_area_um2,30464.5
vlt_eco,die_area_um2,30583.9
vlt_eco,eco_changed_pct,0.172897
vlt_eco,excepted_endpoints,24
vlt_eco,exceptions,10
vlt_eco,hold_slack_ns,0.006259
vlt_eco,max_delays_ns,2.829
vlt_eco,period_ns,0.943
vlt_eco,power_mw,110.026
vlt_eco,setup_slack_ns,0.012752
vlt_eco,synth_cells,35657
vlt_eco,timed_endpoints,34670
vlt_eco,wire_length_um,457838
