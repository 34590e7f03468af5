# LIBRARIES AND LAYOUT
foreach lib $::env(CLOCK_LIBS) {
  read_liberty $lib
}
if {[file extension $::env(CLOCK_DB)] eq ".def"} {
  foreach lef $::env(CLOCK_LEFS) {
    read_lef $lef
  }
  read_def $::env(CLOCK_DB)
} else {
  read_db $::env(CLOCK_DB)
}
read_sdc $::env(CLOCK_SDC)

# Derates are taken off, so the figures are the tree's own delays.
unset_timing_derate
set_propagated_clock [all_clocks]

# PARASITICS
if {$::env(CLOCK_RC) eq "placement"} {
  source $::env(CLOCK_SET_RC)
  estimate_parasitics -placement
} else {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(CLOCK_RC)
  write_spef $::env(CLOCK_OUT).spef
  read_spef $::env(CLOCK_OUT).spef
}

# SINKS
# Clock gates pass the clock on and are not sinks. An inverted sink sees the clock edge as a fall, so the
# earlier of the two arrivals is its latency.
set port_registers {}
foreach pin [get_fanout -from [get_ports $::env(CLOCK_PORTS)] -endpoints_only -flat] {
  dict set port_registers [get_full_name [get_property $pin instance]] 1
}
foreach pin [get_fanin -to [get_ports $::env(CLOCK_PORTS)] -startpoints_only -flat] {
  dict set port_registers [get_full_name [get_property $pin instance]] 1
}

set block [ord::get_db_block]
set out [open $::env(CLOCK_OUT) w]
foreach pin [all_registers -clock_pins] {
  set cell [get_property $pin instance]
  set master [get_property $cell ref_name]
  if {[string match $::env(CLOCK_GATES) $master]} {
    continue
  }
  set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
  set rise [get_property $pin arrival_max_rise]
  set fall [get_property $pin arrival_max_fall]
  set times [lsearch -all -inline -not -exact [list $rise $fall] ""]
  if {![llength $times]} {
    puts $out "[get_full_name $pin]\t[join $clocks ,]\tunclocked\t"
    continue
  }
  if {[[[$block findInst [get_full_name $cell]] getMaster] isBlock]} {
    set kind macro
  } elseif {[dict exists $port_registers [get_full_name $cell]]} {
    set kind port
  } else {
    set kind register
  }
  puts $out "[get_full_name $pin]\t[join $clocks ,]\t$kind\t[tcl::mathfunc::min {*}$times]"
}
close $out
