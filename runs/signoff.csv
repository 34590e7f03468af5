name,figure,value
upe,bench_in_mbytes_per_s,1091
upe,bench_out_mbytes_per_s,1144
upe,bench_swap_cycles,50
upe,bench_switch_cycles,6
upe,cell_area_um2,641319
upe,core_area_um2,6.22542e+06
upe,die_area_um2,6.35963e+06
upe,excepted_endpoints,20
upe,exceptions,8
upe,hold_slack_ns,0.092002
upe,max_delays_ns,12.8
upe,period_ns,12.8
upe,power_mw,164.757
upe,setup_slack_ns,1.26598
upe,synth_cells,39585
upe,timed_endpoints,47914
upe,wire_length_um,5.47446e+06
