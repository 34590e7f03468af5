# CONSTRAINTS ON THE BUILT TREE
# Port delays count from the mean arrival at the registers, so the constraints are read again once the tree
# stands and the ports take a reference pin near that mean.
set ::clock_tree_built 1
source $::env(UPE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# TAP BALANCE
source $::env(UPE_ROOT)/flow/clock_balance.tcl

# TREE AS BUILT
set tree_report $::env(REPORTS_DIR)/4_1_cts_tree.rpt
tee -file $tree_report {report_clock_skew -digits 3}
tee -file $tree_report -append {report_clock_latency -digits 3}

# REPAIR AGAINST THE TREE
# Timing repair would otherwise resize clock buffers, some down to buf_1 and inv_1, which the extracted wires
# then slow. The tree keeps the cells that the tree builder chose.
set clock_cells 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal] && [$term getNet] ne "NULL" && [[$term getNet] getSigType] eq "CLOCK"
        && ![[$inst getMaster] isSequential] && [[$inst getMaster] getType] eq "CORE"} {
      set_dont_touch [get_cells [$inst getName]]
      incr clock_cells
    }
  }
}
puts "clock tree cells kept as built: $clock_cells"
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# TIMING WITH THE TREE
set timing_report $::env(REPORTS_DIR)/4_1_cts_timing.rpt
tee -file $timing_report report_tns
tee -file $timing_report -append report_wns
tee -file $timing_report -append {report_worst_slack -min}
tee -file $timing_report -append {report_checks -path_delay max -group_path_count 3 -format end}
tee -file $timing_report -append {report_checks -path_delay min -group_path_count 3 -format end}
