name,figure,value
nzega_meu,bench_dwell_bound_cycles,5632
nzega_meu,bench_dwell_cycles,5629
nzega_meu,cell_area_um2,2.38678e+06
nzega_meu,core_area_um2,8.41236e+06
nzega_meu,die_area_um2,8.66873e+06
nzega_meu,dwell_cycle_ratio,0.999467
nzega_meu,excepted_endpoints,21312
nzega_meu,exceptions,11
nzega_meu,hold_slack_ns,0.069903
nzega_meu,max_delays_ns,8
nzega_meu,period_ns,8
nzega_meu,power_mw,146.157
nzega_meu,setup_slack_ns,0.616646
nzega_meu,synth_cells,103547
nzega_meu,timed_endpoints,105061
nzega_meu,wire_length_um,8.62118e+06
nzega_meu_133,bench_dwell_bound_cycles,5632
nzega_meu_133,bench_dwell_cycles,5629
nzega_meu_133,cell_area_um2,2.38678e+06
nzega_meu_133,core_area_um2,8.41236e+06
nzega_meu_133,die_area_um2,8.66873e+06
nzega_meu_133,dwell_cycle_ratio,0.999467
nzega_meu_133,excepted_endpoints,21312
nzega_meu_133,exceptions,11
nzega_meu_133,hold_slack_ns,0.069903
nzega_meu_133,max_delays_ns,7.5
nzega_meu_133,period_ns,7.5
nzega_meu_133,power_mw,155.574
nzega_meu_133,setup_slack_ns,0.116646
nzega_meu_133,synth_cells,103547
nzega_meu_133,timed_endpoints,105061
nzega_meu_133,wire_length_um,8.62118e+06
nzega_meu_eco,bench_dwell_bound_cycles,5632
nzega_meu_eco,bench_dwell_cycles,5629
nzega_meu_eco,cell_area_um2,2.38678e+06
nzega_meu_eco,core_area_um2,8.41236e+06
nzega_meu_eco,die_area_um2,8.66873e+06
nzega_meu_eco,dwell_cycle_ratio,0.999467
nzega_meu_eco,excepted_endpoints,21312
nzega_meu_eco,exceptions,11
nzega_meu_eco,hold_slack_ns,0.070121
nzega_meu_eco,max_delays_ns,8
nzega_meu_eco,period_ns,8
nzega_meu_eco,power_mw,146.238
nzega_meu_eco,setup_slack_ns,0.603504
nzega_meu_eco,synth_cells,103547
nzega_meu_eco,timed_endpoints,105061
nzega_meu_eco,wire_length_um,8.80569e+06
nzega_meu_eco_133,bench_dwell_bound_cycles,5632
nzega_meu_eco_133,bench_dwell_cycles,5629
nzega_meu_eco_133,cell_area_um2,2.38678e+06
nzega_meu_eco_133,core_area_um2,8.41236e+06
nzega_meu_eco_133,die_area_um2,8.66873e+06
nzega_meu_eco_133,dwell_cycle_ratio,0.999467
nzega_meu_eco_133,excepted_endpoints,21312
nzega_meu_eco_133,exceptions,11
nzega_meu_eco_133,hold_slack_ns,0.070121
nzega_meu_eco_133,max_delays_ns,7.5
nzega_meu_eco_133,period_ns,7.5
nzega_meu_eco_133,power_mw,155.661
nzega_meu_eco_133,setup_slack_ns,0.103504
nzega_meu_eco_133,synth_cells,103547
nzega_meu_eco_133,timed_endpoints,105061
nzega_meu_eco_133,wire_length_um,8.80569e+06
