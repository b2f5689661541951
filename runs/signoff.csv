name,figure,value
renfrew_eq,bench_cycles,30097
renfrew_eq,bench_symbol_rate_mbd,1125
renfrew_eq,cell_area_um2,12683.4
renfrew_eq,core_area_um2,36746.5
renfrew_eq,die_area_um2,38457.1
renfrew_eq,excepted_endpoints,2164
renfrew_eq,exceptions,10
renfrew_eq,hold_slack_ns,0.006616
renfrew_eq,max_delays_ns,0.7
renfrew_eq,period_ns,0.888889
renfrew_eq,power_mw,129.8
renfrew_eq,setup_slack_ns,0.011371
renfrew_eq,synth_cells,88558
renfrew_eq,timed_endpoints,43097
renfrew_eq,wire_length_um,432881
renfrew_eq_eco_trial,bench_cycles,30097
renfrew_eq_eco_trial,bench_symbol_rate_mbd,1125
renfrew_eq_eco_trial,cell_area_um2,13009.1
renfrew_eq_eco_trial,core_area_um2,37000.5
renfrew_eq_eco_trial,die_area_um2,38717
renfrew_eq_eco_trial,excepted_endpoints,2161
renfrew_eq_eco_trial,exceptions,9
renfrew_eq_eco_trial,hold_slack_ns,0.00871
renfrew_eq_eco_trial,max_delays_ns,0.7
renfrew_eq_eco_trial,period_ns,0.888889
renfrew_eq_eco_trial,power_mw,131.253
renfrew_eq_eco_trial,setup_slack_ns,0.012854
renfrew_eq_eco_trial,synth_cells,89585
renfrew_eq_eco_trial,timed_endpoints,46063
renfrew_eq_eco_trial,wire_length_um,428605
