# UNIT REGIONS
# The bands guide global placement only. Repair and tree buffers belong to no band, so later steps place
# every cell freely from where global placement left it.
foreach group [[ord::get_db_block] getGroups] {
  set region [$group getRegion]
  odb::dbGroup_destroy $group
  if {$region ne "NULL"} {
    odb::dbRegion_destroy $region
  }
}

# CONSTRAINED ENDPOINTS
tee -variable setup_messages { check_setup -verbose }
if {[regexp -nocase {warning} $setup_messages]} {
  error "the constraints leave gaps:\n$setup_messages"
}

# TIMING AT GLOBAL PLACEMENT
set timing_report $::env(REPORTS_DIR)/3_3_place_gp_timing.rpt
tee -file $timing_report report_tns
tee -file $timing_report -append report_wns
tee -file $timing_report -append {report_worst_slack -min}
tee -file $timing_report -append {report_checks -path_delay max -group_path_count 3 -format end}

file copy -force $::env(RESULTS_DIR)/scan_chains.txt $::env(UPE_FLOW_DIR)/placed/scan_chains.txt
