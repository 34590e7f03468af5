name,figure,value
upe,bench_in_mbytes_per_s,1096
upe,bench_out_mbytes_per_s,1196
upe,bench_swap_cycles,50
upe,bench_switch_cycles,6
upe,cell_area_um2,683049
upe,core_area_um2,6.1697e+06
upe,die_area_um2,6.30331e+06
upe,excepted_endpoints,22
upe,exceptions,8
upe,hold_slack_ns,0.127286
upe,max_delays_ns,12.8
upe,period_ns,12.8
upe,power_mw,183.783
upe,setup_slack_ns,1.22776
upe,synth_cells,37346
upe,timed_endpoints,46732
upe,wire_length_um,6.24326e+06
