# TIMING OF THE PLACED DESIGN
set timing_report $::env(REPORTS_DIR)/3_6_place_timing.rpt
tee -file $timing_report report_tns
tee -file $timing_report -append report_wns
tee -file $timing_report -append {report_worst_slack -min}
tee -file $timing_report -append {report_checks -path_delay max -group_path_count 5 -format end}
tee -file $timing_report -append {report_checks -path_delay max -fields {slew cap input_pins fanout} -digits 3}

# HAND-OFF
write_def $::env(UPE_FLOW_DIR)/placed/upe.def
write_verilog -remove_cells [list $::env(TAP_CELL_NAME)] $::env(UPE_FLOW_DIR)/placed/upe.v
