# LAYOUT AND CORNERS
set ::clock_tree_built 1
define_corners slow fast
foreach lib $::env(CORRELATION_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(CORRELATION_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(CORRELATION_DB)

# PARASITICS
# The cuts take the kit's resistance, as in the post-route ECO, before each extraction.
if {$::env(CORRELATION_MODE) eq "extract"} {
  foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  foreach {rules spef} $::env(CORRELATION_EXTRACT) {
    extract_parasitics -ext_model_file $rules
    write_spef $spef
  }
  exit
}

# HOLD SLACK OF EACH END
foreach sdc $::env(CORRELATION_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(CORRELATION_SLOW_SPEF)
read_spef -corner fast $::env(CORRELATION_FAST_SPEF)
set names [open $::env(CORRELATION_ENDS)]
set out [open $::env(CORRELATION_OUT) w]
foreach name [split [string trim [read $names]] "\n"] {
  set end [get_pins -quiet [list $name]]
  if {![llength $end]} {
    set end [get_ports -quiet [list $name]]
  }
  if {[llength $end]} {
    puts $out "$name\t[get_property $end slack_min]"
  }
}
close $out
close $names
