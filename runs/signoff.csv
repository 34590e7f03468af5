name,figure,value
upe,bench_in_mbytes_per_s,1045
upe,bench_out_mbytes_per_s,1149
upe,bench_swap_cycles,50
upe,bench_switch_cycles,6
upe,cell_area_um2,707413
upe,core_area_um2,6.28773e+06
upe,die_area_um2,6.42267e+06
upe,excepted_endpoints,20
upe,exceptions,8
upe,hold_slack_ns,0.171932
upe,max_delays_ns,12.8
upe,period_ns,12.8
upe,power_mw,169.718
upe,setup_slack_ns,0.559606
upe,synth_cells,42959
upe,timed_endpoints,49979
upe,wire_length_um,6.46031e+06
