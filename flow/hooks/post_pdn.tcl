# SUPPLY CHECK
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    check_power_grid -net [$net getName] -floorplanning
  }
}

source $::env(UPE_ROOT)/flow/edge_blockages.tcl
if {$::env(UPE_UNIT_REGIONS)} {
  source $::env(UPE_ROOT)/flow/unit_regions.tcl
}

write_def $::env(UPE_FLOW_DIR)/placed/floorplan.def
