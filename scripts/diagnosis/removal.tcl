source [file join [file dirname [info script]] session.tcl]

# BUFFERS TO REMOVE
# Only buffers and delay cells of the list are taken out. Inverters stay, because one alone cannot go without changing the
# logic. The list is never empty, since remove_buffers without names removes every buffer, the tree's too.
set names [split [string trim [read [open $::env(DIAGNOSIS_CELLS)]]] "\n"]
set buffers {}
set changed [dict create]
set kept 0
set area 0.0
foreach name $names {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    continue
  }
  if {![regexp {__(buf|clkbuf|dlygate\w*|clkdlybuf\w*|dlymetal\w*)_\d+$} [[$inst getMaster] getName]]} {
    incr kept
    continue
  }
  lappend buffers $name
  set master [$inst getMaster]
  set area [expr {$area + [$master getWidth] * [$master getHeight] / $microns / $microns}]
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set changed [$net getName] 1
    }
  }
}
puts "removal: [llength $buffers] buffers of [llength $names] listed cells ([format %.0f $area] um2), $kept inverters kept"
if {![llength $buffers]} {
  error "no buffer to remove"
}
remove_buffers [get_cells $buffers]

# PARASITICS AFTER REMOVAL
# placement: every net is estimated again. hybrid: sign-off's extraction for the nets that the removal left
# alone, and the estimates of a placement session (DIAGNOSIS_ESTIMATES) for the nets that it changed.
set survivors {}
dict for {name _} $changed {
  if {[$block findNet $name] ne "NULL"} {
    lappend survivors $name
  }
}
if {$::env(DIAGNOSIS_AFTER) eq "placement"} {
  estimate_parasitics -placement -spef_file $::env(DIAGNOSIS_SPEF_OUT)
  set list [open $::env(DIAGNOSIS_NETS_OUT) w]
  puts $list [join $survivors "\n"]
  close $list
} else {
  read_spef $parasitics
  read_spef $::env(DIAGNOSIS_ESTIMATES)
}
puts "removal: [llength $survivors] nets changed, parasitics after removal: $::env(DIAGNOSIS_AFTER)"

# ELECTRICAL REPAIR AFTER REMOVAL
# With DIAGNOSIS_REPAIR set, slew, capacitance and fanout are repaired again on the estimates, as the flow's
# resize step does, to see how much of the removed area comes back without timing repair. Nothing is
# legalized, so the cells stand where the repair put them.
if {[info exists ::env(DIAGNOSIS_REPAIR)] && $::env(DIAGNOSIS_REPAIR)} {
  report_design_area
  repair_design
  estimate_parasitics -placement
  report_design_area
}

# TIMING AFTER REMOVAL
report_worst_slack -max
report_tns
report_worst_slack -min
puts "setup violators: [sta::endpoint_violation_count max], hold violators: [sta::endpoint_violation_count min]"
set counts {}
foreach limit {0.0 0.05 0.1 0.15 0.2} {
  lappend counts "$limit: [llength [find_timing_paths -path_delay min -slack_max $limit -group_path_count 1000000 -endpoint_path_count 1]]"
}
puts "hold ends under: [join $counts {, }]"
tee -variable text {report_check_types -max_slew -max_capacitance -violators}
puts "slew and capacitance violators: [regexp -all -line {VIOLATED} $text]"
report_checks -path_delay max -format end -group_path_count 5
