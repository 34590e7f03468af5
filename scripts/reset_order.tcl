set_thread_count $::env(ORDER_THREADS)

# The fall of rst_n reaches the macros only through the set arcs of the hold chain, which the timer leaves out
# unless asked.
set sta_preset_clear_arcs_enabled 1
define_corners ss ff
foreach {corner lib} [list ss $::env(ORDER_SLOW_LIB) ff $::env(ORDER_FAST_LIB)] {
  read_liberty -corner $corner $lib
  foreach macro_lib $::env(ORDER_SRAM_LIBS) {
    read_liberty -corner $corner $macro_lib
  }
}
read_db $::env(ORDER_DB)
set ::clock_tree_built 1
source $::env(ORDER_SDC)
set_propagated_clock [all_clocks]

# EXTRACTED PARASITICS
foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
foreach {corner rules} [list ss $::env(ORDER_RULES_MAX) ff $::env(ORDER_RULES_MIN)] {
  extract_parasitics -ext_model_file $rules
  write_spef $::env(ORDER_WORK)/$corner.spef
  read_spef -corner $corner $::env(ORDER_WORK)/$corner.spef
}

# ARRIVALS FROM THE RESET PORT
# The reset bound and its hold false path are taken off, so that both endpoints are timed against their own
# clock pins. A macro deselected on an edge must find the synchronizer's input settled for that edge too: the
# synchronizer's setup slack on the latest fall must exceed the macro's on the earliest fall by the margin, which
# covers the synchronizer's hold time and a late resolution.
set port [get_ports rst_n]
unset_path_exceptions -from [get_ports {rst_n ctl_rst_n}]
unset_path_exceptions -hold -from [get_ports {rst_n ctl_rst_n}]

proc spare {from to kind corner} {
  set ends [find_timing_paths -fall_from $from -to $to -path_delay max -corner $corner]
  if {![llength $ends]} {
    return ""
  }
  set end [lindex $ends 0]
  set latest [get_property [lindex [get_property $end points] end] arrival]
  set required [expr {[get_property $end slack] + $latest}]
  if {$kind eq "latest"} {
    return [expr {$required - $latest}]
  }
  set ends [find_timing_paths -fall_from $from -to $to -path_delay min -corner $corner]
  set earliest [get_property [lindex [get_property [lindex $ends 0] points] end] arrival]
  return [expr {$required - $earliest}]
}

set sync [get_pins $::env(ORDER_SYNC_PIN)]
set macro_pins [get_pins {*u_macro/csb* *u_macro/web*}]
set margin $::env(ORDER_MARGIN)
set failed 0
foreach corner {ss ff} {
  set sync_spare [spare $port $sync latest $corner]
  if {$sync_spare eq ""} {
    puts "FAIL $corner: no path from rst_n to $::env(ORDER_SYNC_PIN)"
    incr failed
    continue
  }
  set macro_spare ""
  set first_pin ""
  set pins 0
  foreach pin $macro_pins {
    set time [spare $port $pin earliest $corner]
    if {$time eq ""} {
      continue
    }
    incr pins
    if {$macro_spare eq "" || $time > $macro_spare} {
      set macro_spare $time
      set first_pin [get_full_name $pin]
    }
  }
  if {$pins != $::env(ORDER_PINS)} {
    puts "FAIL $corner: rst_n reaches $pins macro select and write-enable pins, $::env(ORDER_PINS) wanted"
    incr failed
    continue
  }
  set lead [expr {$sync_spare - $macro_spare}]
  set line [format "%s: the fall of rst_n has %.3f ns to spare at the synchronizer and at most %.3f ns at the %d\
    macro pins (%s), a lead of %.3f ns" $corner $sync_spare $macro_spare $pins $first_pin $lead]
  if {$lead < $margin} {
    puts "FAIL $line, under the margin of $margin ns"
    incr failed
  } else {
    puts "PASS $line"
  }
}
if {$failed} {
  exit 1
}
