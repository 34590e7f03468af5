set step $::env(UPE_VIEW_STEP)
read_db $::env(UPE_VIEW_DB)

# LAYOUT VIEWS
# The plain netlist leaves out the cells that have no Liberty view (taps, fill, decap); the one with supply
# pins keeps every cell.
if {$step eq "layout"} {
  read_liberty $::env(UPE_VIEW_LIBS)
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {![$master isBlock] && [get_lib_cells -quiet */[$master getName]] eq ""} {
        lappend physical [$master getName]
      }
    }
  }
  puts "cells without a Liberty view: [llength $physical]"
  write_abstract_lef -bloat_occupied_layers $::env(UPE_VIEW_OUT)/upe.lef
  write_verilog -remove_cells $physical $::env(UPE_VIEW_OUT)/upe.v
  write_verilog -include_pwr_gnd $::env(UPE_VIEW_OUT)/upe_pwr.v
  exit
}

# LIBRARIES AND PARASITICS
# A corner session loads its own corner alone. With several loaded, the fast model would take the slow
# clock-to-output delays.
if {$step eq "corner"} {
  foreach lib $::env(UPE_VIEW_LIBS) { read_liberty $lib }

  # The flow's technology LEF gives cuts no resistance, so they take the kit's nominal values, as in sign-off.
  dict for {layer ohms} $::env(UPE_VIEW_CUTS) { [[ord::get_db_tech] findLayer $layer] setResistance $ohms }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(UPE_VIEW_RULES)
  write_spef $::env(UPE_VIEW_SPEF)
  read_spef $::env(UPE_VIEW_SPEF)
} else {
  set corners [dict keys $::env(UPE_VIEW_CORNERS)]
  define_corners {*}$corners
  dict for {corner libs} $::env(UPE_VIEW_CORNERS) {
    foreach lib $libs { read_liberty -corner $corner $lib }
  }
  foreach corner $corners { read_spef -corner $corner $::env(UPE_VIEW_OUT)/upe_$corner.spef }
}

# CONSTRAINTS ON THE BUILT TREE
# Port delays take a reference pin near the mean clock arrival, which needs the parasitics first. A load
# that the constraints set after them is timed only once the parasitics are read again.
set ::clock_tree_built 1
read_sdc $::env(UPE_VIEW_SDC)
set_propagated_clock [all_clocks]
if {$step eq "corner"} {
  read_spef $::env(UPE_VIEW_SPEF)
} else {
  foreach corner $corners { read_spef -corner $corner $::env(UPE_VIEW_OUT)/upe_$corner.spef }
}

# TIMING VIEWS
if {$step eq "corner"} {
  report_checks -path_delay max -digits 3
  report_checks -path_delay min -digits 3
  write_timing_model -library_name upe_$::env(UPE_VIEW_CORNER) -cell_name upe $::env(UPE_VIEW_LIB)
} else {
  write_sdc -digits 4 $::env(UPE_VIEW_OUT)/upe_$::env(UPE_VIEW_MODE).sdc
}
