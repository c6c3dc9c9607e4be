name,figure,value
nzega_meu,bench_dwell_bound_cycles,5632
nzega_meu,bench_dwell_cycles,5629
nzega_meu,cell_area_um2,2.395e+06
nzega_meu,core_area_um2,8.41236e+06
nzega_meu,die_area_um2,8.66873e+06
nzega_meu,dwell_cycle_ratio,0.999467
nzega_meu,excepted_endpoints,21309
nzega_meu,exceptions,11
nzega_meu,hold_slack_ns,0.106663
nzega_meu,max_delays_ns,8
nzega_meu,period_ns,8
nzega_meu,power_mw,146.361
nzega_meu,setup_slack_ns,0.261345
nzega_meu,synth_cells,102280
nzega_meu,timed_endpoints,105056
nzega_meu,wire_length_um,8.51583e+06
nzega_meu_eco,bench_dwell_bound_cycles,5632
nzega_meu_eco,bench_dwell_cycles,5629
nzega_meu_eco,cell_area_um2,2.395e+06
nzega_meu_eco,core_area_um2,8.41236e+06
nzega_meu_eco,die_area_um2,8.66873e+06
nzega_meu_eco,dwell_cycle_ratio,0.999467
nzega_meu_eco,excepted_endpoints,21309
nzega_meu_eco,exceptions,11
nzega_meu_eco,hold_slack_ns,0.106663
nzega_meu_eco,max_delays_ns,8
nzega_meu_eco,period_ns,8
nzega_meu_eco,power_mw,146.445
nzega_meu_eco,setup_slack_ns,0.102652
nzega_meu_eco,synth_cells,102280
nzega_meu_eco,timed_endpoints,105056
nzega_meu_eco,wire_length_um,8.70017e+06
