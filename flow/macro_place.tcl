# Positions come from the floorplan generator, which finds each macro in the netlist by its wrapper's name.
source $::env(UPE_MACRO_PLACES)

set block [ord::get_db_block]
foreach place $macro_places {
  lassign $place name x y orientation
  set macro [$block findInst $name]
  if {$macro eq "NULL" || ![[$macro getMaster] isBlock]} {
    error "no macro $name in the design"
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  $macro setPlacementStatus LOCKED
}
