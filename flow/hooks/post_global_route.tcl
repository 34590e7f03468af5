# ANTENNAS
# The SRAM pins carry a gate area in the run-time LEF, so nets into them are repaired here too.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/5_1_grt_antennas.rpt

# TIMING AT GLOBAL ROUTE
estimate_parasitics -global_routing
set timing_report $::env(REPORTS_DIR)/5_1_grt_timing.rpt
tee -file $timing_report report_tns
tee -file $timing_report -append report_wns
tee -file $timing_report -append {report_worst_slack -min}
tee -file $timing_report -append {report_checks -path_delay max -group_path_count 3 -format end}
tee -file $timing_report -append {report_checks -path_delay min -group_path_count 3 -format end}
