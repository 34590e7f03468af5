read_db $::env(DIAGNOSIS_DB)
set microns [[ord::get_db_block] getDbUnitsPerMicron]
set table [open $::env(DIAGNOSIS_TABLE) w]
puts $table "instance\tmaster\tx\ty\tarea\tpins"
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {fill|tapvpwr|decap} [$master getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set area [expr {double([$master getWidth]) * [$master getHeight] / $microns / $microns}]
  puts $table [format "%s\t%s\t%.2f\t%.2f\t%.3f\t%d" [$inst getName] [$master getName] [expr {double($x) / $microns}] \
    [expr {double($y) / $microns}] $area [llength [$inst getITerms]]]
}
close $table
