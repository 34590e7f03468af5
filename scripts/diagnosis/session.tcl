# LIBRARIES
set_thread_count 4
set corner $::env(DIAGNOSIS_CORNER)
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
foreach lib [lsort [glob $::env(DIAGNOSIS_BUILD)/platform/*.lib]] {
  read_liberty $lib
}
read_db $::env(DIAGNOSIS_DB)
set block [ord::get_db_block]
set microns [expr {double([$block getDbUnitsPerMicron])}]

# PARASITICS
# DIAGNOSIS_PARASITICS is placement, global_routing, extract or the path of a SPEF file. Estimates are made once
# before the constraints, which take the port reference pin from arrivals, and once after, when clock nets are
# known. Extraction uses the flow's rules and cut resistances and is read back from DIAGNOSIS_SPEF_OUT.
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
set parasitics $::env(DIAGNOSIS_PARASITICS)
if {$parasitics eq "extract"} {
  foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
  write_spef $::env(DIAGNOSIS_SPEF_OUT)
  set parasitics $::env(DIAGNOSIS_SPEF_OUT)
}
proc load_parasitics {} {
  global parasitics
  if {$parasitics in {placement global_routing}} {
    estimate_parasitics -$parasitics
  } else {
    read_spef $parasitics
  }
}
load_parasitics

# CONSTRAINTS
set propagated [expr {[info exists ::env(DIAGNOSIS_PROPAGATED)] && $::env(DIAGNOSIS_PROPAGATED)}]
if {$propagated} {
  set ::clock_tree_built 1
}
read_sdc $::env(DIAGNOSIS_SDC)
if {$propagated} {
  set_propagated_clock [all_clocks]
}
if {$parasitics in {placement global_routing}} {
  load_parasitics
}
puts "session: [file tail $::env(DIAGNOSIS_DB)] $corner parasitics [file tail $parasitics] propagated $propagated"
report_worst_slack -max
report_tns
report_worst_slack -min
