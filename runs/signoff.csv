name,figure,value
upe,bench_in_mbytes_per_s,1096
upe,bench_out_mbytes_per_s,1196
upe,bench_swap_cycles,50
upe,bench_switch_cycles,6
upe,cell_area_um2,665673
upe,core_area_um2,6.1697e+06
upe,die_area_um2,6.30331e+06
upe,excepted_endpoints,22
upe,exceptions,8
upe,hold_slack_ns,0.128518
upe,max_delays_ns,12.8
upe,period_ns,12.8
upe,power_mw,181.617
upe,setup_slack_ns,1.03225
upe,synth_cells,37346
upe,timed_endpoints,46732
upe,wire_length_um,6.23728e+06
upe_eco,bench_in_mbytes_per_s,1096
upe_eco,bench_out_mbytes_per_s,1196
upe_eco,bench_swap_cycles,50
upe_eco,bench_switch_cycles,6
upe_eco,cell_area_um2,701593
upe_eco,core_area_um2,6.1697e+06
upe_eco,die_area_um2,6.30331e+06
upe_eco,excepted_endpoints,22
upe_eco,exceptions,8
upe_eco,hold_slack_ns,0.127897
upe_eco,max_delays_ns,12.8
upe_eco,period_ns,12.8
upe_eco,power_mw,187.952
upe_eco,setup_slack_ns,0.466384
upe_eco,synth_cells,39055
upe_eco,timed_endpoints,46828
upe_eco,wire_length_um,6.36478e+06
upe_eco2,bench_in_mbytes_per_s,1096
upe_eco2,bench_out_mbytes_per_s,1196
upe_eco2,bench_swap_cycles,50
upe_eco2,bench_switch_cycles,6
upe_eco2,cell_area_um2,709552
upe_eco2,core_area_um2,6.1697e+06
upe_eco2,die_area_um2,6.30331e+06
upe_eco2,excepted_endpoints,26
upe_eco2,exceptions,8
upe_eco2,hold_slack_ns,0.128708
upe_eco2,max_delays_ns,12.8
upe_eco2,period_ns,12.8
upe_eco2,power_mw,189.214
upe_eco2,setup_slack_ns,0.699495
upe_eco2,synth_cells,37534
upe_eco2,timed_endpoints,46902
upe_eco2,wire_length_um,6.95328e+06
