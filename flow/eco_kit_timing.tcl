set_thread_count $::env(ECO_THREADS)
define_corners ss ff
foreach {corner lib} [list ss $::env(ECO_SLOW_LIB) ff $::env(ECO_FAST_LIB)] {
  read_liberty -corner $corner $lib
  foreach macro_lib $::env(ECO_SRAM_LIBS) {
    read_liberty -corner $corner $macro_lib
  }
}
read_db $::env(ECO_TIMING_DB)
set ::clock_tree_built 1
source $::env(ECO_SDC)
set_propagated_clock [all_clocks]

# EXTRACTED PARASITICS
# The technology LEF gives the cuts no resistance, so they take the kit's figures for each cut, as the flow's
# own extraction does. The slow corner takes the maximum rules, the fast one the minimum.
foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
set out $::env(ECO_TIMING_OUT)
file mkdir $out
define_process_corner -ext_model_index 0 X
foreach {corner rules} [list ss $::env(ECO_RULES_MAX) ff $::env(ECO_RULES_MIN)] {
  extract_parasitics -ext_model_file $rules
  write_spef $out/$corner.spef
  read_spef -corner $corner $out/$corner.spef
}

# REPORTS
set report $out/timing.rpt
file delete $report
foreach corner {ss ff} {
  tee -file $report -append [list puts [format "%s: worst setup slack %.3f ns, worst hold slack %.3f ns" $corner \
    [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]]
}
tee -file $report -append {report_tns -digits 3}
tee -file $report -append {report_tns -min -digits 3}
tee -file $report -append [list puts "slew, capacitance and fanout misses: [sta::max_slew_violation_count]\
  [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]"]
foreach corner {ss ff} {
  tee -file $report -append [list report_check_types -max_delay -min_delay -corner $corner -format slack_only -digits 3]
}
tee -quiet -file $out/paths.rpt {report_checks -path_delay max -corner ss -group_path_count 5 -fields {slew cap fanout} -digits 3}
tee -quiet -append -file $out/paths.rpt {report_checks -path_delay min -corner ff -group_path_count 5 -digits 3}
tee -quiet -file $out/limits.rpt {report_check_types -max_slew -max_capacitance -max_fanout -violators}
